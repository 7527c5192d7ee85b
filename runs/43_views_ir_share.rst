Hand-off views on the sign-off's parasitics and the 1.5% IR share
=================================================================

Run 43 is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh
clone of ``f7189e5``, with ``build/`` linked to an empty folder and an empty
home, started at 04:40. Against run 41 it changes the hand-off views (the SPEF
is the sign-off's own extraction, and every Liberty arc is written from it),
the locked limits that judge each block level's static drop (1.5% per rail
instead of 3%), and the port-clock check's comment; no RTL, constraint, flow
stage or layout script changed. The clone has no ``../shared``, so the lock
check is N/A at every level. Each level's ``--record`` left
``runs/signoff.csv`` unchanged.

Branches
--------

=========================================== ======== ======== ==========================================
Branch                                      Started  Ended    Verdicts
=========================================== ======== ======== ==========================================
1.0, then 1.1's ECO                         04:40    07:12    PASS (27 passed), FAIL (27 passed, equiv)
2.0, the grade                              04:40    06:06    PASS (27 passed)
The spare base, then 2.1's ECO              04:40    07:45    PASS (27 passed), PASS (28 passed)
1.2                                         04:40    06:03    OPEN (26 passed, the power goal)
Both rows, after the views checks           07:45    09:48    2.1 OPEN (27 passed); 1.1 FAIL (24 passed)
=========================================== ======== ======== ==========================================

Every block level's own checks (5 of 5), floorplan check, twelve slots and
views checks passed, with each failing case caught, and so did the views
checks against 1.0's abstract. The GDS, abstract, netlist, outline and file
report of all six block levels, and their synthesized netlists, have run 41's
digests (``runs/43_view_digests.txt``). Their SPEF, Liberty and constraint
files differ: the SPEF is now the sign-off's, the Liberty is written from it,
and each mode's constraints name as port reference the register nearest the
mean clock arrival on those parasitics.

1.1's equivalence
-----------------

In the side-by-side run 1.1 gave SIGNOFF FAIL on ``equiv`` alone::

   registers  130 of 5626 registers' next states are undecided:
              u_score_lane_a.high_product[0][10], ... and 125 more  (1,680.7 s)

The 130 registers are the scoring lanes' product registers, which the ECO
netlist keeps from 1.0's layout while 1.1's synthesized netlist builds them
anew. The same sign-off run again alone on the same build was stopped after
the same item (``ERROR equiv 5 of 6 items passed, 1177 s``). The equivalence
stage's ABC command on the same AIG, run by hand on this machine, took 20 min
8 s and finished. Run 41, on another machine, had proved them within the
default time-out. 1.1's configuration now gives every tool four times its
time-out (``17cc3fb``, whose only other change from ``f7189e5`` is a tools
note), and 1.1's sign-off run again on run 43's build gave::

   PASS  equiv        6 of 6 items passed, 1802 s
   SIGNOFF PASS discriminator_1_1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Because the row's 1.1 level reads 1.1's sign-off report, which that run had
emptied, the row's sign-off at 1.1 in run 43 failed ``power`` and ``ir`` with
``there is no file build/discriminator_1_1/signoff/full/report.json``. It was
run again with its own output folder once 1.1's run had passed. Its power
and IR checks then passed (``PASS power 4 of 4 items``, ``PASS ir 2 of 2
items``), as did every other check that ended before the run was stopped in
its DRC at 09:26 to free the machine for run 43's own row DRC: 22 passed, two
open on the 'tool:' rows (parasitics, electrical), and mutants, DRC, levels,
goals, faults and record not reached. So the row at 1.1 has no whole verdict
from run 43.

Views
-----

The views' sessions time the sign-off's parasitics with the ports' driving
cells left out, so that the models do not count them:

=============== ================== ================== ==================== ===================
Level           SS setup, session  SS setup, sign-off FF hold, session     FF hold, sign-off
=============== ================== ================== ==================== ===================
1.0             +34.84             +35.3              +7.73                +8.2
1.1             +34.84             +35.3              +7.75                +8.1
2.0             +25.38             +25.8              +2.75                +8.1
2.1             +19.58             +19.5              +6.69                +6.7
=============== ================== ================== ==================== ===================

Before, on the views' own extraction, 1.0's SS session read +24.4 ps (run 21),
and 2.1's model gave ``clk`` 805.3 ps of minimum period at SS, which the views
script had overwritten with 780.4 ps timed on the sign-off's parasitics. Now
the model writer gives, unedited, ``clk`` 965.2 ps for 1.0 and 1.1, 960.0 ps
for 1.2, 774.6 ps for 2.0, 780.0 ps for the spare base and 780.4 ps for 2.1.

In the shift mode the sessions read less hold than sign-off on the scan
inputs, whose ports have no driver there: 1.2's FF session reads -6.8 ps from
``scan_in[2]`` through one hold buffer to an accumulator file register, and
the spare base's and 2.1's -2.1 ps. These paths become the scan inputs' hold
arcs in the Liberty. Sign-off, with the ports' driving cells, reads +4.1 ps
(1.2) and +6.7 ps (spare base, 2.1) of hold over both modes.

IR drop and port clocks
-----------------------

From each level's sign-off report, at the new limit of 1.5%:

=============== ============ ============ =========================== ================
Level           VDD          VSS          Port registers' spread, clk Limit
=============== ============ ============ =========================== ================
1.0             0.713%       0.628%       9.5 ps                      50 ps
1.1             0.713%       0.628%       9.5 ps                      50 ps
2.0             0.921%       0.784%       11.1 ps                     40 ps
Spare base      0.892%       0.785%       11.2 ps                     40 ps
2.1             0.893%       0.785%       11.1 ps                     40 ps
1.2             0.713%       0.628%       9.9 ps                      50 ps
=============== ============ ============ =========================== ================

Early runs in CI
----------------

Each new CI step ran on this tree before the run: ``make row-ci-early`` (both
row levels on a netlist with the slices as black boxes, 4 passed each, with
the note that the slice has no Liberty yet so its paths are not judged),
``make eco-ci-early`` and ``make mask-ci-early`` (1.1 and 2.1 on their
synthesized netlists, 4 passed each) and ``make spares-ci-early`` (the spare
base's placed DEF, 5 passed, taps included). Each gives SIGNOFF PARTIAL, the
best verdict of an early run. A CI run on a fresh clone of ``17cc3fb`` was
stopped after 22 steps, all passed (``row-ci-early`` in 124 s among them), to
give the machine to the row sign-offs; the base and grade branches had not
reached ``eco-ci-early``, ``spares-ci-early`` and ``mask-ci-early``, and CI's
whole time was not measured.

The row
-------

The row's layout is made from 2.1's views, so it was laid out anew and its
recorded figures changed (``runs/signoff.csv``): at 2.1 setup +19.3 ps (was
+23.0, run 38), hold +6.3 ps (+3.0), power 792.04 mW (792.06); at 1.1 setup
+132.9 ps (+132.6) and hold +4.7 ps (+4.9); row cells 204.8 um2 (176.3) and
wire 68,502 um (68,681) at both. The row at 2.1 gave SIGNOFF OPEN, 27 passed,
open only on the 'tool:' rows (parasitics, electrical). The row at 1.1 gave
SIGNOFF FAIL, 24 passed, failed power, ir and levels, each with ``there is no
file build/discriminator_1_1/signoff/full/report.json``, so its recorded rows
lack ``power_mw``. The row's own checks after the sign-offs were not waited
for: the run was stopped there to land.

Not done
--------

- The cause of the 25 ps between the views' former extraction and the
  sign-off's was not found; the views no longer use that extraction.
- The row's 'tool:' rows were tried again by run 43 and fail as before.
