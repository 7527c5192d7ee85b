Sign-off of the final tree
==========================

Run 44 is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh
clone of ``9af5d20``, with ``build/`` linked to an empty folder and an empty
home, started at 10:44 and ended at 16:08 (323 minutes). Its code is
that of the final tree: the commits after it change only the documents, the
run records and the view digest script, which no build, check or CI step
reads. It built every level from the RTL to the GDS and the
hand-off views, ECOs included, signed off all six block levels, laid out the
feedline row from 1.1's and 2.1's views, signed off both row levels side by
side and ran the row's own checks and their failing cases to the end. The
clone has no lock to compare with, so the lock check is not applicable at
every level.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS discriminator: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS discriminator_1_1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS discriminator_1250mhz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS discriminator_1250mhz_spares: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS discriminator_2_1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN discriminator_1_2 (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN feedline_row (not signed off): 27 passed; open: parasitics, electrical; not applicable: lock, frozen, antenna, rebuilt, record
   SIGNOFF OPEN feedline_row_1250mhz (not signed off): 27 passed; open: parasitics, electrical; not applicable: lock, frozen, antenna, rebuilt, record
   row-check-all: 6 passed, 0 failed
   row-check-cases: 0 failed

=========================================== ======== ======== ==========================================
Branch                                      Started  Ended    Verdicts
=========================================== ======== ======== ==========================================
1.0, then 1.1's ECO                         10:44    13:44    PASS (27 passed), PASS (28 passed)
2.0, the grade                              10:44    12:16    PASS (27 passed)
The spare base, then 2.1's ECO              10:44    14:10    PASS (27 passed), PASS (28 passed)
1.2                                         10:44    12:10    OPEN (26 passed, the power goal)
Both rows, after the views checks           14:10    16:08    OPEN, OPEN (27 passed each)
=========================================== ======== ======== ==========================================

1.1's equivalence proof passed with the four-fold time-out that its
configuration now gives (``PASS equiv 6 of 6 items passed, 1774 s``). 1.2's
one open item is its goal, ``cell_power_mw 12.78 (at most 12.2)``. Every
block level's own checks (5 of 5), floorplan check, twelve slots and views
checks passed, with each failing case caught, and so did the views checks
against 1.0's abstract.

Before and after
----------------

Against run 43, the clean run before it, every block level's verdict and count
of passed checks is the same, 1.1's as in its rerun with the longer time-out.
1.0, 1.1, 2.0 and 1.2 gave the same figures to the last digit. The spare base and 2.1 did not:

=================================== ============= ============= ============= =============
Figure                              Spare base 43 Spare base 44 2.1, run 43   2.1, run 44
=================================== ============= ============= ============= =============
Setup at SS, functional (ps)        +20.25        +20.29        +19.54        +19.56
Hold at FF (ps)                     +6.68         +6.68         +6.69         +6.69
Hold at SS, functional (ps)         +24.92        +24.94        +24.88        +24.90
Power at the workload (mW)          65.917        65.921        65.922        65.927
Wire (um)                           327,486       327,484       329,380       329,373
=================================== ============= ============= ============= =============

The spare base's placement, clock tree and global route are the same files as
run 43's; its detailed route is not. Both runs ran the router at eight
threads with the same inputs and reached zero violations in the same number
of passes, but the routed wire differs by 2 um and the extraction by 920
pieces of metal. The detailed router is therefore not exactly repeatable on
this machine at a fixed thread count, which runs 38, 41 and 43 had not shown;
the cause was not traced. 2.1's ECO, on that base, used the same spare gates
(``runs/discriminator_2_1_eco_changes.txt`` unchanged) and its figures moved
by the same small amounts. ``runs/signoff.csv`` takes the eight changed rows
of the two levels; every other row was rewritten with the value it had.

``runs/44_view_digests.txt`` lists the digests of the six block levels'
hand-off views and synthesized netlists. Run 43's build, digested by the same
script, differs only in the spare base's and 2.1's GDS, Liberty, SPEF and file
report; their netlists, abstracts, outlines and constraints, and every file of
the other four levels, are the same. The digest script now blanks the SPEF's
date line, which the extractor sets to the time of the run, since before every
level's SPEF differed between any two runs by that line alone.

The row
-------

The row's layout is made from 1.1's and 2.1's hand-off views, so it was laid
out again from run 44's views. Its placement is the same file as run 43's;
from the clock tree on it differs, since 2.1's Liberty moved with its new
route. Both row levels gave SIGNOFF OPEN with 27 checks passed, open only on
the 'tool:' rows of the stream ports (``parasitics`` SS, TT and FF and
``electrical:port_buffers``, 3,144 stream nets and ports, as listed in
``signoff/pending``). The row at 1.1, whose run 43 sign-off had failed for
want of 1.1's report, passed its power and IR checks with 1.1's report in
place.

=================================== ============= ============= ============= =============
Figure (sign-off's)                 1.1, run 43   1.1, run 44   2.1, run 43   2.1, run 44
=================================== ============= ============= ============= =============
Verdict, checks passed              FAIL, 24      OPEN, 27      OPEN, 27      OPEN, 27
Setup at SS, functional (ps)        +132.9        +140.6        +19.3         +13.7
Setup at SS, shift (ps)             +4,455.4      +4,455.3      +4,423.9      +4,423.4
Hold at FF, both modes (ps)         +4.7          +4.3          +6.3          +6.3
Static drop, worst rail             none          0.19%         0.24%         0.24%
Power with the slices (mW)          none          623.15        792.04        792.10
Placed cells, cell area (um2)       1,478, 204.8  1,487, 199.1  1,478, 204.8  1,487, 199.1
Wire (um)                           68,502        68,508        68,502        68,508
DRC and router violations           0, 0          0, 0          0, 0          0, 0
=================================== ============= ============= ============= =============

The row's own checks ran after both sign-offs: the abstracts check and its
case, then ``row-check-all`` (floorplan, stream ports, flat timing, neighbour skew, port
table and scan shift, 6 passed) and ``row-check-cases`` (the swapped slices,
the open stream port and the crossed scan hops, each caught). Flat timing of
the whole row on the slices' netlists and the sign-off's parasitics gives the
hops between slices at FF +53.6 ps of hold at 1.1 and +43.2 ps at 2.1, both
on the scan hop from slice 5 to 6, and no negative slack in any mode or
corner. The flat sessions took 1,331 s. The tree builder gives the row's
``clk`` tree about 496 ps of latency at SS and ``ring_clk``'s 504 ps; on the
extracted row, neighbouring slices' clock pins differ by up to 17.3 ps (slice
5 to 6). The pictures ``feedline_row_routed.png`` and
``feedline_row_channel.png`` are of this layout.

CI
--

``.ci/run`` on a fresh clone of ``9af5d20`` with an empty home, started at
12:40 beside this run's two ECO branches: 45 passed, 0 failed, in 2,660 s
(44 minutes). The machine ran about 22 threads on 15 cores for most of it.
The branches ended after 26 minutes (proofs), 38 (row), 42 (base) and 44
(grade). The row's eight random starts took 23 to 31 minutes each beside the
sign-off, against 15 to 23 alone in run 42.

A second CI run on a fresh clone of ``9af5d20``, started at 15:42 while only
the row's own checks were left of this run (four threads, ending at 16:08),
passed 45 of 45 in 1,741 s (29 minutes). Its
branches ended after 17 minutes (proofs), 23 (row), 27 (base) and 29 (grade);
the early runs added since run 42 took 76 s (``eco-ci-early``), 144 s
(``spares-ci-early``), 83 s (``mask-ci-early``) and 74 s (``row-ci-early``).
Neither run had the machine to itself, and both miss the aim of 20 minutes of
review row P4.

Not done
--------

- The cause of the detailed router's difference between runs 43 and 44 was
  not traced.
- Both row levels' 'tool:' rows (``parasitics`` SS, TT and FF and
  ``electrical:port_buffers``) were tried again and fail as before;
  ``make row-check-stream-ports`` stands in and passed.
- No release run of the sign-off command was made on the new row layout; run
  38's release runs were of the row as released in 2.2.1.
- The view sessions still read less shift hold than sign-off on the scan
  inputs, whose ports have no driving cell there: -6.8 ps at FF for 1.2 and
  -2.1 ps for the spare base and 2.1, against sign-off's +4.1 ps and +6.7 ps.
- The cause of the 25 ps between the views' former extraction and the
  sign-off's was not found.
