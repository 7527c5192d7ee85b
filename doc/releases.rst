Release notes
=============

The readout discriminator is released at two core clocks. Releases 1.0, 1.1
and 1.2 run at 1.0 GHz and releases 2.0 and 2.1 at 1.25 GHz, all in 1.0's
outline, pins and abstract. Release 2.2 places twelve slices of 1.1 or of 2.1
in a feedline row. A 1.0 GHz feedline takes 1.1 and a 1.25 GHz feedline takes
2.1, and no slot takes 1.2 while its power goal is open.

Every power figure of a block level in these notes is at the locked bench's
sustained workload at the typical corner. In that workload the matrix terms and the integrals are
drawn uniformly over their whole ranges (matrix terms between -2047 and 2047,
integrals between -32767 and 32767), and eight windows of 16 strides run back
to back at the full stride rate. Each tone's weights are drawn between -2047
and 2047, but in two of the three record styles that the bench picks for a
tone, its hypotheses share all weights but one or all of them, with biases of
at most 300 in size. The power figures are therefore for near-worst data
activity in the MAC lanes, and the scoring lanes' weights change less often
than fully random weights would. Figures that rest on the SRAMs' typical-only
views are estimates. The runs are described in the run records.

Hand-off views and the IR-drop share (runs 43 and 44)
-----------------------------------------------------

These changes leave every RTL file, constraint and layout script as it was.
They change the hand-off views, the limits that judge the IR drop, CI and one
own check's claim. Run 44 signs them off: one clean ``make signoff`` on a
fresh clone of ``9af5d20``, whose build and checks are those of the final
tree, in the run
record Sign-off of the final tree. It gave SIGNOFF PASS for 1.0, 1.1, 2.0, the
spare base and 2.1, SIGNOFF OPEN for 1.2 on its power goal alone, and SIGNOFF
OPEN for both row levels on the 'tool:' rows of the stream ports alone. The
own checks of every level and of the row passed, with their failing cases.
1.0, 1.1, 2.0 and 1.2 have run 41's layouts and netlists to the byte. The
spare base's detailed route came out 2 um of wire different from run 43's with
the same inputs and thread count, so the spare base and 2.1 differ from run
41's in their GDS and parasitics, with the same netlists, timing within
0.05 ps and power within 0.01 mW (``runs/44_view_digests.txt``).

- Every level's hand-off SPEF is now the parasitics that sign-off extracted
  from the signed-off layout and timed, and every Liberty arc is written from
  them, each corner in a session of its own; no value is edited after the
  model writer. Before, the views carried the layout program's own
  extraction, which read register paths about 25 ps slower at SS, and 2.1's
  minimum period was set by hand from the sign-off's parasitics, so that one
  release's SPEF and Liberty came from two extractions. 2.1's ``clk`` now has
  a minimum period of 780.4 ps at SS, as written by the model writer.
- The locked limits of 1.0 and its ECOs, of the 1.25 GHz grade (2.0, the spare
  base, 2.1) and of 1.2 judge the static drop at 1.5% per rail, the block's
  share of the 3% limit, instead of 3%. Every level meets it: 0.71% for 1.0,
  1.1 and 1.2, 0.92% for 2.0, 0.89% for the spare base and 2.1, worst rail
  (run 44).
- CI runs the early sign-off on 1.1 and 2.1's synthesized netlists, on the
  spare base's placed DEF, and on both row levels, with the slices as black
  boxes in a row netlist written for it. The slices need no views for it, and
  each gives SIGNOFF PARTIAL with no failure.
- The port registers' clock spread is the sign-off command's figure against
  its limit of 5% of the period in every mode and corner (9.5 ps against
  50 ps for 1.1, 11.1 ps against 40 ps for 2.1, run 44). The own port-clock
  check no longer claims to judge it: it reports the spread and judges only
  the clock tree and the port registers' arrivals.
- 1.1's sign-off configuration gives every tool four times its time-out. In
  run 43 its equivalence proof left 130 registers of the scoring lanes'
  products undecided at the default time-out, side by side with the other
  levels and again alone; with the longer time-out it proves them (1,774 s in
  run 44).

Targets and results of the row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels share one layout, laid out from 1.1's and 2.1's current views
(run 44). Figures come from the sign-off command unless the last column names
an own check. Setup is at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 18 6

   * - Figure
     - Limit
     - ``feedline_row`` (1.1, 1.0 ns)
     - ``feedline_row_1250mhz`` (2.1, 0.8 ns)
     - Run
   * - Bounding box of the comb outline (um2)
     - 450,000
     - 421,130
     - 421,130
     - 44
   * - Outline (um), slice pitch, channels
     - as planned
     - 2,331.45 x 180.63, 194.4, 22.95 (slice 0: 21.6)
     - same
     - 44
   * - Worst setup, functional and shift (ps)
     - 0
     - +140.6 and +4,455.3
     - +13.7 and +4,423.4
     - 44
   * - Worst hold, functional and shift (ps)
     - 0
     - +4.3 and +4.3
     - +6.3 and +6.3
     - 44
   * - Worst hold of a hop between slices at FF, flat timing (ps)
     - 0
     - +53.6 (scan hop 5 to 6)
     - +43.2 (scan hop 5 to 6)
     - 44, own
   * - Static drop per rail, row's share
     - 0.75%
     - 0.19% (1.34 mV)
     - 0.24% (1.66 mV)
     - 44
   * - Row's placed cells, as sign-off counts them
     - buffers only
     - 1,487
     - 1,487
     - 44
   * - Power of the row with its slices (mW, estimate)
     - none
     - 623.1
     - 792.1
     - 44
   * - Stride, lanes, latency beyond a stride (worst slice)
     - 256, 4 to 8, 56
     - 256, 8, 48
     - 256, 8, 48
     - 44
   * - Router and DRC violations
     - 0
     - 0, 0
     - 0, 0
     - 44
   * - Gate simulation from random starts
     - pass
     - pass
     - pass
     - 44
   * - Stream ports: parasitics, port buffers
     - pass
     - open, 'tool:' rows
     - open, 'tool:' rows
     - 44
   * - Supply pins
     - M9 straps only
     - 192 on M9, no other
     - same
     - 44, own
   * - Row's own checks
     - pass
     - 6 of 6
     - same
     - 44, own

The row's power comes from the row bench's own workload, not the block's. Each
of the 12 streams runs five windows of four strides at the full stride rate,
with the integrals drawn between -32767 and 32767, -2048 and 2048, or -256 and
256 in turn from window to window, so its data activity is below the block
bench's.

Open:

- 1.2's power goal and both row levels' 'tool:' rows, tried again in run 44
  with the same result, stay in ``signoff/pending``.
- CI's time misses the aim of 20 minutes of review row P4. On fresh clones of
  ``9af5d20`` it passed 45 steps of 45 in 29 minutes (1,741 s) beside the
  row's own checks at four threads, and in 44 minutes beside ``make
  signoff``'s two ECO branches (run 44). It was not timed with the machine to
  itself since the early runs were added; run 42's CI took 30 minutes alone.
- The detailed router is not exactly repeatable here at a fixed thread count
  (run 44); the cause was not traced.
- The cause of the 25 ps between the views' former extraction and the
  sign-off's was not found; the views no longer use it.
- The view sessions read less shift hold than sign-off on the scan inputs,
  whose ports have no driving cell in them, and these paths become the scan
  inputs' hold arcs: -6.8 ps at FF for 1.2 and -2.1 ps for the spare base and
  2.1, where sign-off, with the ports' driving cells, reads +4.1 ps and
  +6.7 ps (run 44).
- Every earlier open item stands as listed under the releases below.

Release 1.2.1
-------------

Release 1.2.1 changes the hand-off documents and adds analyses and checks. It
changes no limit, RTL, netlist, layout, view or flow and sign-off configuration
of any level; the Makefile gains only the new check targets and CI's branches.
``make signoff`` was therefore not run again, and every figure of a level keeps
naming runs 38 to 41. The analyses and checks are in run 42, in the run record
Release 1.2.1 analyses and checks.

- The README is cut to the hand-off: the design, 1.1's routed layout, the
  level that each slot takes, 1.1's and 2.1's targets against their results,
  every level's verdict, the open items and how to build. Every release's
  notes moved here; a comparison of the old README's numbers and commits with
  the new README and these notes found none missing and one error, 1.1's SLVT
  share in 1.2's table, now 2.7% as run 41's check gives it. The integration
  notes gain a table of the level that each slot takes.
- The power figures state their activity basis in the README and the
  integration notes, with the mean toggle rates from the power check's
  activity file, since its report gives none: 0.49 a cycle on the stream's
  data lines and 0.50 on the MAC lanes' coefficient registers (run 42).
- A readout-like workload, an analysis and not a goal, has a testbench of its
  own and a data model in the block plan, section Readout-like workload, whose
  magnitudes are all assumed. The power check on the routed layouts gives 1.1
  48.85 mW, 10.55 mW of it in the cells, and 1.2 48.63 mW, 10.32 mW in the
  cells (run 42). 1.2's saving shrinks from 0.78 mW to 0.23 mW, because the
  shared row adder's start operand alternates between two row sums in every
  cycle whatever the data, while 1.1's adders idle on a near-identity matrix;
  the clock tree and the gates save the same in both workloads.
- Of the survivors taken as equivalent by reasoning, 1.2's ``read_enable``
  stuck at 1 in the weight memory's ``macro_enable`` is proved equivalent
  where the block reads the weight memory, for the four macros together and
  each alone, on a lemma about the score sequencer's read order that is proved
  on the design (``make mutant-proofs``, 6 of 6 proved in 6 min 22 s). 1.1's
  two W0 write enables stuck at 1 in the decode of entries 8 and 9 are not
  equivalent: they change an entry when a core reset meets the write-back, and
  a file clear testbench kills both (``make mutant-tests-case``). Each proof
  script fails on a mutant that is not equivalent (``make
  mutant-proofs-case``). The ring agent's ``reset_history[1]`` survivor is
  shown not to be equivalent at ``ring_out`` by an abandon testbench, but both
  timings meet the interface, so it stays listed and not killed.
- A review draw of the mutant check with seeds 1 to 4 on 1.1 left 13 further
  survivors. A review testbench of seven runs kills 8 of them, and 5 are taken
  as equivalent by reasoning.
- 1.2's four-state run now writes one ring row into each of the six macros,
  so its watch of the write data sees enabled writes, and a failing case with
  the write data forced unknown during a write fails.
- CI runs in four branches side by side, with the proofs and 1.2's steps in a
  branch of their own and the row's eight random starts at once. On a fresh
  clone of ``4138801`` with an empty home it passed 41 steps of 41 in 1,827 s
  (30 min 27 s), run alone on this release's machine, on which every step took
  about twice as long as in the earlier CI runs and the row's random starts
  four to five times as long as in run 37 (run 42).

Open in 1.2.1:

- 1.2's power goal, as in release 1.2, and both row levels' 'tool:' rows,
  tried again with the same 3,144 stream ports.
- The ring agent's ``reset_history[1]`` mutant is not killed, since the
  interface does not name the cycle in which a FETCH first reports an
  abandoned request.
- Five survivors of the review draws on 1.1 are taken as equivalent by
  reasoning, one of them only at the specified 10:1 clock ratio; seeds 5 and up
  were not drawn, and the review testbench runs on 1.1's copy only.
- The weight memory proof covers the unit where the block reads it; that the
  scoring lanes read the records only with ``score_valid`` is read from the RTL.
  The SRAMs are a model that keeps one free row.
- The readout-like figures rest on assumed magnitudes, one matrix for all
  strides and no glitch power.
- CI's time, 30 minutes, is above the aim of 20 minutes of review row P4.

Release 1.2
-----------

Release 1.2 is a power-recovery derivative of release 1.1, and it is not
signed off. It is 1.1's function, clocks, outline, pins and abstract,
synthesized and laid out again at 1.0 GHz with one row adder for each MAC
lane, the MAC lanes' sample taken once for a column's two slots, and the macro
address registers loaded only for a cycle that enables their macro. It was
built from commit ``548f5ef`` (run 41).

Its standard cells draw 12.78 mW at the locked workload, 5.7% under 1.1's
13.56 mW, and miss the goal of 12.2 mW that its locked limits set 10% below
1.1. Every other limit and goal of its locked limits is met, and the power goal
stands open in ``signoff/pending`` with its cause. What is left is clocked
work in pipelines that run in 86% to 99% of cycles, and a further cut needs a
change to a product stage of the MAC lanes or the scoring lanes, the two stages
that set the clock. The macros' clocks are not gated, so the macros draw what
1.1's draw (38.31 mW against 38.30 mW). A macro clock gate would have saved
under 0.06 mW in the cells and lowered the macros' figure by about 8.8 mW as a
view effect alone (review row P1, run 39).

Run 40, in the run record Release 1.2 layouts and power tries, gives three
kinds of attempt:

- The kept RTL set makes three changes (one row adder for each MAC lane, the
  sample taken with slot 0, and the macro address registers loaded on the next
  cycle's chip enable), which give 0.30 mW net. The rest of the cut to
  12.78 mW comes with the new layout, whose clock tree is built for 1.2's own
  registers.
- Eleven layout tries were made. Ten changed settings of the first layout
  (power recovery, bigger sink clusters, other clock edges, denser placement,
  and power-priced placement, repair or synthesis), and none gave a further
  cut. The eleventh laid out 1.1's own RTL by the same flow and drew
  13.729 mW, more than 1.1, so the new layout gives its part of the cut only
  together with the three changes.
- A second set of seven gates, on registers clocked far more often than their
  data change, drew 0.17 mW less in those registers. The tree and the MAC
  lanes drew more in the new layout, so the cells rose from 12.780 to
  12.832 mW, and the set was not kept.

Run 41 was one clean ``make signoff`` on a fresh clone, with ``build/``
pointing to an empty folder and an empty home. It took 157 minutes with
independent levels side by side, against 262 minutes for run 38. It gave SIGNOFF PASS for 1.0,
1.1, 2.0, the spare base and 2.1, whose recorded figures came out unchanged and
whose hand-off views and netlists have the same digests as run 38's. It gave
SIGNOFF OPEN for 1.2 on the power goal alone, and SIGNOFF OPEN for both row
levels on the 'tool:' rows of the stream ports alone, which were tried again
and still fail. The own checks, the floorplan checks, the twelve slots and the
views checks passed on every level, and 1.2's views match 1.0's abstract. The
release run of 1.2 gave SIGNOFF FAIL with 28 checks passed, the lock and record
among them, and the power goal failed. CI, run alone on a fresh clone of
``4780e76`` with an empty home, passed 32 steps of 32 in 27 minutes (26 min
37 s), against 24 minutes (1,438 s) before 1.2's five steps and an aim of 20
(review row P4).

Closed in 1.2: 1.1's power breakdown by unit and cell function and the ranked
causes (run 39, ``power/breakdown.py``), 1.2's specification (the block plan,
section Power recovery, the Readout discriminator interface, which holds
unchanged for 1.2, and the Integration notes, section Release 1.2) and review
rows P1 to P4 with their tests. Also closed are the RTL patch in ``power/``
with its function checks (the locked bench, coverage, mutants, a planted error
for the new sample rule and a four-state run that watches the six macros'
pins), the level's layout and sign-off configuration, its own checks and views,
eleven layout tries and a second set of gates with their figures (run 40),
``make signoff`` with independent levels side by side, and CI.

Open in 1.2:

- The power goal is missed, with 12.78 mW in the cells against 12.2 mW, for
  the cause given above (run 40).
- The mutants caught are 28 of 30 against 1.1's 29 of 30 (20 of 20 in control
  logic). The new survivor sets ``read_enable`` in the weight memory's
  ``macro_enable`` to 1, which in 1.2 only adds idle reads of the address just
  read, since that address is now held. It was taken as equivalent at the
  ports by reasoning, not proof; release 1.2.1 proves it (run 42).
- The four-state run's watch of the macros' write data is not exercised,
  since its 799 enabled macro cycles are all reads. Release 1.2.1 closes this
  (run 42).
- 1.2 is not laid out in the feedline row, which keeps 1.1 and 2.1.

Targets and results of 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures come from the sign-off command unless the last column names an own
check. Setup is at SS and hold at FF. Power is at the locked workload
(``test=workload``, 307,550 to 311,696 ns).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 14 6

   * - Figure
     - Limit or goal
     - 1.2
     - 1.1
     - Run
   * - Standard cells' power, ``cell_power_mw`` (mW)
     - 12.2
     - 12.78, open
     - 13.56
     - 41
   * - Power workload, ``workload_ns``
     - 4,146
     - 4,146
     - 4,146
     - 41
   * - Whole power, macros' power (mW, estimate)
     - none
     - 51.09, 38.31
     - 51.86, 38.30
     - 41
   * - Clock, sequential, combinational power (mW)
     - none
     - 2.04, 5.67, 5.07
     - 2.28, 5.96, 5.31
     - 41
   * - Worst setup, functional and shift (ps)
     - 0
     - +40.0 and +4,447.9
     - +35.3 and +4,519.7
     - 41
   * - Worst hold, functional and shift (ps)
     - 0
     - +4.1 and +4.1
     - +8.1 and +8.1
     - 41
   * - Static drop per rail
     - 1.5%
     - 0.71% (4.99 mV)
     - 0.71%
     - 41
   * - Die area (um2), outline, pins and abstract
     - 29,500, 1.0's
     - 29,487.7, equal to 1.0's
     - the same
     - 41, own
   * - Cells: synthesized, placed (no fill or taps)
     - 53,000 placed
     - 22,977, 25,443
     - 24,388, 26,683
     - 41
   * - Stride, lanes, latency beyond a stride
     - 256, 4 to 8, 56
     - 256, 8, 48
     - 256, 8, 48
     - 41
   * - Router, DRC and LVS
     - clean
     - 0, 0, clean
     - the same
     - 41
   * - SLVT share
     - 35%
     - 2.6%
     - 2.7%
     - 41, own
   * - Scan shift, four-state with macro pins, file ports, port clocks,
       floorplan, twelve slots
     - pass
     - pass
     - pass
     - 41, own
   * - Coverage lines and branches, mutants all and control
     - 90% and 90%, 85% and 70%
     - 100% and 99.59%, 28 of 30 and 20 of 20
     - 100% and 99.6%, 29 of 30 and 20 of 20
     - 41

Release 2.2.1
-------------

Release 2.2.1 was built from commit ``faa5c70`` (run 38), with its release
runs at ``8146d78``. Every concurrent assertion of the slices' RTL now waits
five edges after its clock domain's reset has been seen asserted, so random
starts check nothing before the reset has acted, and no netlist of the five
block levels changes. The row's supply pins are now the 192 M9 straps over the
slices' straps and nothing else.

One clean ``make signoff`` on a fresh clone, with ``build/`` pointing to an
empty folder and an empty home (run 38), gave SIGNOFF PASS for 1.0, 1.1, 2.0,
the spare base and 2.1. Their recorded figures came out unchanged, and their
hand-off views and netlists have the same digests as a rebuild of 2.2 (run
37). It gave SIGNOFF OPEN for both row levels. The row's only open items are
``parasitics`` (SS, TT and FF) and ``electrical:port_buffers`` on the 'tool:'
rows of ``signoff/pending``, which name the 3,144 stream nets and ports and
nothing else. Each stream port lies on its slice's input pin with no wire to
extract and no room for a buffer, and ``make row-check-stream-ports`` stands in
for both. Gate simulation from random starts now passes at both row levels, and
all six of the row's own checks pass.

The release runs of the sign-off command on that build stop, as a release run
must with anything open, on the 'tool:' items alone, with SIGNOFF FAIL and 28
checks passed at each level (run 38). Run 38's clone was moved from
``3eb7519`` to ``faa5c70`` an hour into the run, before any row stage, and the
only file that changed is read by the row's floorplan check at the end. CI
passed 27 steps of 27 in 27 minutes on a fresh clone of ``fdb75fa`` with an
empty home.

Closed in 2.2.1: the assertions' guard (review row H6) with a planted error
for each of the 21 assertions (``make assertion-cases``) and the row bench from
random starts with and without the guard (``make row-random-start-case``), the
row's supply pins and its floorplan check, gate simulation at both row levels,
and the release runs.

Open in 2.2.1: the two 'tool:' rows of the stream ports (four items) with
``make row-check-stream-ports`` standing in, and the random starts of the own
case, which randomize the slices' registers only while the bench runs in four
states. The open points of earlier releases are listed in their sections.

The row has since been laid out anew from the slices' current views, and its
targets and results are given under Hand-off views and the IR-drop share. Run
38's figures of the row as released in 2.2.1 are in its run record.

Release 2.2
-----------

Release 2.2 delivers the feedline row, the 12 slices of one row of feedlines
placed and wired as one block, at two levels that share one layout:
``feedline_row`` with 1.1's slices at 1.0 GHz and ``feedline_row_1250mhz`` with
2.1's slices at 1.25 GHz. It was built from commit ``21621f1`` (run 36). Both
row levels then failed gate simulation from random starts, since the slices'
RTL assertions stopped the random starts before the reset had acted, and
release 2.2.1 closes that.

Closed in 2.2: the row's floorplan derivation (the block plan, section Feedline
row), its ports (the Integration notes, section Release 2.2), review rows H1 to
H5, the row's RTL and bench, the Liberty scan arcs, the row's flow, both
sign-off configurations and the run records.

Release 2.1
-----------

Release 2.1 was built from commit ``5f3d7a4`` and released at ``e0bfad2`` (tag
``v2.1``). It adds an 8-bit tone mask (TONE_MASK, register address 2) to the
1.25 GHz grade, so that the QEC decoder gives parked qubits no weight. A masked
tone reports confidence 0 in every word. It is a metal-only ECO on a spare-cell
base of the grade (``discriminator_1250mhz_spares``), which has 2.0's function,
is signed off in its own right and is held to a committed digest of its base
layers.

A clean rebuild with ``make signoff`` on a fresh clone of ``5f3d7a4``, with
``build/`` pointing to an empty folder, gave SIGNOFF PASS for 1.0, 1.1, 2.0,
the spare base and 2.1, each with the targets of its locked limits met and
1.0's, 1.1's and 2.0's recorded figures unchanged. The project's own checks,
the floorplan check, the twelve-slot ring check and the view checks passed on
every layout, and the base's digest matched (run 33, 116 minutes). The release
run of the sign-off command on that 2.1 layout gave SIGNOFF PASS with the lock
and record checks met and nothing pending (run 34). Nothing was open in
``signoff/pending`` then. CI passed 24 steps of 24 in 16 minutes on a fresh
clone of ``6173fe6`` with an empty home.

Closed in 2.1: the mask's specification (the Readout discriminator interface,
sections Control and status registers and Tone mask writes, the block plan,
section Tone mask and spare cells, and review rows M1 to M5), its RTL patch, its
own testbench, the spare base with its digest, the metal-only ECO on 75 spare
gates with no cell added, removed, moved or resized, its sign-off with the base
layers frozen, views that match 1.0's abstract, and CI.

Open points that no limit covers:

- The ECO changes the masks of M1 to M7 and V1 to V6, five more than its new
  nets need, because the router reroutes the whole of every net whose pins
  change and 16 of the 130 ran partly on M5 to M7 (run 31).
- 2.1's resynthesis must follow the base's registers and operator choices for
  the equivalence proof to close.
- The mask testbench checks only the old-then-new order of masks inside a word
  and accepts the ring ports' one-cycle window on every write (run 32).
- The base's detailed routing starts from 19 global-route overflows at the
  grade's known places (run 30).
- At 2.1, random starts with assertions on also stopped before the reset on
  three assertions that the patch did not hold, which release 2.2.1 closes.

From earlier releases:

- The grade's bench tells the 63-cycle hold-off from 127 cycles only with the
  ring clock 6% slow.
- The grade's bench repeats the locked bench's harness.
- Scan is checked by shift simulation only.
- The SRAM figures rest on typical-only views.
- No chip-level flow has read the hand-off views.
- One mutant in the ring agent survives at the specified clocks. Release 1.2.1
  shows that it is not equivalent at ``ring_out`` and that the interface
  allows its timing (run 42).
- Two 1.1 mutants in the file's W0 decode are taken as equivalent by
  reasoning, not proof. Release 1.2.1 kills both with a file clear testbench
  (run 42).

Targets and results of 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures come from the run named beside them.

.. list-table::
   :header-rows: 1
   :widths: 34 20 24 8

   * - Target
     - Limit
     - Result
     - Run
   * - Core clock, setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty
     - 0.8 ns
     - +19.5 ps (functional mode), +4.48 ns (shift)
     - 33
   * - Hold at SS and FF, 8 ps uncertainty
     - 0 ps
     - +6.7 ps at FF, +24.9 ps at SS, both modes
     - 33
   * - Throughput, cycles per stride times MAC lanes
     - 256
     - 32 x 8 = 256
     - 33
   * - Final beat to its decision word, beyond one stride period
     - 56 cycles
     - 48 (80 cycles in all, 64 ns)
     - 33
   * - Frozen base layers, pins, pin order, outline, clock tree, ports
     - unchanged
     - unchanged, 0 cells added, removed, moved or resized
     - 33
   * - Nets rerouted (project goal)
     - 130, the nets whose pins change
     - 130
     - 33
   * - Masks changed
     - as derived in the plan
     - M1 to M7, V1 to V6, with V7 to V9, M8 and M9 unchanged
     - 33
   * - Equivalence with 2.1's resynthesized netlist and RTL
     - proved
     - pass, both
     - 33
   * - Starting utilization, spares counted (floorplan check)
     - 54%, within one point
     - 55.0%
     - 33
   * - Synthesized cells, buffers and ties aside
     - 56,000
     - 25,557 (29,516 placed instances)
     - 33
   * - Static IR drop per rail, SRAMs at 5.0 and 3.125 mW
     - 3% (1.5% kept for the block)
     - 0.89% VDD, 0.79% VSS
     - 33
   * - Port registers' clock spread from the mean
     - 40 ps
     - 11.1 ps
     - 33
   * - DRC, LVS, router violations
     - 0
     - 0, pass, 0
     - 33
   * - Power at the workload, typical corner (estimate)
     - none
     - 65.9 mW, 47.7 mW of it in the SRAMs
     - 33
   * - Line and branch coverage
     - 90%
     - 100%, 99.6%
     - 33
   * - Mutants caught, all and control logic
     - 85%, 70%
     - 29 of 30, 20 of 20
     - 33
   * - Twelve slices on one ring, clk at 0.8 ns
     - as specified
     - pass
     - 33

The spare base
~~~~~~~~~~~~~~

The base is the grade's netlist (25,478 cells) with 26 spare clusters, 468
cells of 45.5 um2, laid out by the grade's flow and signed off in its own right
(run 33). Its setup is +20.2 ps at SS, its hold +6.7 ps at FF and its IR drop
0.89% on VDD and 0.79% on VSS, with 29,516 placed cells, a starting
utilization of 55.0% with the spares and 65.9 mW at the workload (estimate).
Its 26 spare flip-flops sit in the core scan chains (770 or 771 flops a chain).
Its digest, ``mask/base_digest.txt``, matched in the clean rebuild.

The base was placed again during the ECO's tries (run 30, attempt C, control
clusters re-centred after try 4), so its spares have so far served only a
change that was known when they were placed.

Release 2.0
-----------

Release 2.0, the 1.25 GHz grade, was built from commit ``c3f8d50`` and
released at ``6c7f920`` (tag ``v2.0``). It runs 1.1's function with the core
clock at 0.8 ns in a netlist and layout of its own inside 1.0's outline, pins
and abstract, with the ring bridge's hold-off widened to 127 cycles.
``make signoff`` still rebuilds and signs it off with the same figures (runs 28
and 33). Its setup is +25.8 ps at SS, its hold +8.1 ps at FF and its IR drop
0.92% on VDD and 0.78% on VSS, with 28,525 placed cells, 4.4% SLVT and 65.6 mW
at the workload (estimate).

Release 1.1
-----------

Release 1.1 was built from commit ``7b28511`` and released at ``1fe7839``
(tag ``v1.1``). A tone whose running sums have clipped reports confidence 0.
It is an ECO on the routed 1.0 layout, which keeps the outline, pins, abstract,
placement and clock tree, with 279 cells added, 64 removed and none resized or
moved. ``make signoff`` still rebuilds and signs it off with the same figures
(runs 21 and 22). Its setup is +35.3 ps at SS, its hold +8.1 ps at FF and its
IR drop 0.71% on VDD, with 26,683 placed cells, 2.7% SLVT and 51.9 mW at the
workload (estimate).

Release 1.0
-----------

Release 1.0 was built from commit ``962c50a`` and released at ``8bb42b9``
(tag ``v1.0``). Its RTL and scripts are unchanged, and ``make signoff`` still
rebuilds and signs it off with the same figures (runs 13 and 21). Its setup is
+35.3 ps at SS, its hold +8.2 ps at FF and its IR drop 0.71% on VDD and 0.63%
on VSS, with 26,468 placed cells, 2.6% SLVT and 51.8 mW at the workload
(estimate). The RTL was frozen at ``c64391c``, and the outline at ``edb0821``.

Building and signing off
------------------------

``make ci`` is the test command, which CI runs through ``.ci/run``. For 1.0 it
runs the function checks of the sign-off command (lock, design, bench, mutants
and coverage), the flow through placement, the equivalence proof of the placed
netlist against the RTL, the early sign-off on the placed DEF, the floorplan
and scan check, the project's own checks on the placed design and the
twelve-slot ring check. It runs the function checks of 1.1 on the patched copy.
For the 1.25 GHz grade it runs the function checks (lock, design, the locked
bench at 0.8 ns and the grade's own bench, mutants and coverage), the flow
through placement with the equivalence proof, the early sign-off and the
floorplan check. For release 2.1 it runs the function checks with the locked
bench and the mask's testbench, the mask testbench's failing case on the
grade's RTL, the four-state run's failing case with the mask unknown, and the
spare base's flow through placement with its floorplan check. For the feedline
row it runs the lock, design and bench checks of both levels
(``make row-ci-function``). For release 1.2 it runs the function checks on
1.2's copy (``make power-ci-function``), the planted error for its sample rule
(``make power-assertion-case``), the four-state run that watches the six
macros' pins with its failing case, and an early sign-off of its synthesized
netlist (``make power-ci-early``). For release 1.2.1 it adds the four-state
run's failing case with unknown write data, the readout-like bench with its
failing case, the review testbench with its mutants, and the mutant proofs and
testbenches with their failing cases. It also runs the early sign-off on every
level that a slot takes and on both rows: on the synthesized netlists of 1.1
and 2.1 (``make eco-ci-early``, ``make mask-ci-early``), on the spare base's
placed DEF (``make spares-ci-early``), and on a row netlist whose slices are
black boxes from their RTL's ports, at both row levels (``make row-ci-early``).

CI's steps run in four branches side by side, at ``CI_BRANCH_THREADS`` (4)
threads each and the row's at 8, with their logs in ``build/ci_logs/`` and each step's verdict and
time: 1.0 and 1.1; the grade, the spare base and 2.1; the row; the proofs and
1.2.

Routing, the ECOs, sign-off, own checks, twelve slots and views of the grade,
the spare base and 2.1 do not fit in CI's time and run from ``make signoff``.
The row's flow, its sign-offs and its own checks need the slices' routed views,
so they run from ``make signoff`` after the block levels, with an early run on
the placed row.
1.2's layout, sign-off, own checks and views also run from ``make signoff``.

``make signoff`` runs the levels that share nothing side by side, each branch
at ``SIGNOFF_BRANCH_THREADS`` (4) threads with its log in
``build/signoff_logs/``. The branches are 1.0 and then 1.1, the grade, the
spare base and then 2.1, and 1.2. Every layout runs at ``LAYOUT_THREADS`` (8)
whatever ``THREADS`` is, since a layout can repeat only at one thread count.
Even so, the detailed route is not always repeated exactly: in run 44 the
spare base's came out 2 um of wire different from run 43's. The views checks
against 1.0's abstract follow once all branches end,
and then the row with its two sign-offs side by side. Each step below is also a
target of its own.

Level 1.0
~~~~~~~~~

``make signoff`` rebuilds the block from the RTL to the GDS, runs the timing
ECO, signs off the result with the ``signoff`` command, and runs the own
checks and the twelve-slot check on the same layout. It then writes the
hand-off views (GDS, LEF abstract, the L outline as a DEF, Liberty and SPEF per
corner, netlist, SDC per mode and the accumulator file's report) to
``build/discriminator/handoff/``, which ``make views`` also does alone.

Level 1.1
~~~~~~~~~

``make eco-signoff`` builds release 1.1. The patches in ``eco/`` are applied to
a copy of the RTL and bench under ``build/discriminator_1_1/copy/``, which is
synthesized, and the ECO stage takes the new logic into the routed 1.0
database. Sign-off runs on that layout with ``signoff/discriminator_1_1.toml``,
followed by the same own checks, the twelve slots and the views, which go to
``build/discriminator_1_1/handoff/``, and a check that they match 1.0's
abstract and outline.

Level 2.0
~~~~~~~~~

``make grade-signoff`` builds release 2.0. ``grade/rtl.patch`` is applied after
``eco/`` to a copy under ``build/discriminator_1250mhz/copy/``, whose design
description sets the core clock to 0.8 ns. Any 1.0 target runs on the grade as
``make grade-TARGET`` (``grade-synth``, ``grade-place``, ``grade-eco``), with
``constraints/func_1250mhz.sdc`` and the settings in ``flow/grade_1250mhz/``.
Sign-off runs with ``signoff/discriminator_1250mhz.toml``, followed by the own
checks, the floorplan check, the twelve slots at 0.8 ns and the views, which go
to ``build/discriminator_1250mhz/handoff/`` and are compared with 1.0's.

The spare base and level 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make spares-signoff`` builds the spare base. The grade's netlist is laid out
with the settings in ``flow/grade_spares/``, whose placement stage adds the
spare clusters, into ``build/discriminator_1250mhz_spares/``. It is signed off
with ``signoff/discriminator_1250mhz_spares.toml``, with the same checks and
views and the digest check against ``mask/base_digest.txt``
(``make spares-digest-check``, and its failing case). Any 1.0 target runs on
the base as ``make spares-TARGET``.

``make mask-signoff`` then builds release 2.1. ``mask/rtl.patch`` is applied
after the grade's patches to a copy under ``build/discriminator_2_1/copy/``,
which is synthesized with the base's registers and operator choices.
``make mask-layout`` checks the digest, finds the change against the base's
netlist, maps it onto spares, and routes and splices the changed nets.
Sign-off runs with ``signoff/discriminator_2_1.toml``, whose ``[frozen]`` table
holds the base, followed by the own checks, the four-state run that watches the
mask, the floorplan check, the twelve slots at 0.8 ns and the views, which go
to ``build/discriminator_2_1/handoff/`` and are compared with 1.0's.
``make spares-picture`` and ``make mask-picture`` draw the pictures in
``runs/``.

Level 1.2
~~~~~~~~~

``make power-signoff`` builds release 1.2 beside these. ``power/rtl.patch`` is
applied after ``eco/`` to a copy under ``build/discriminator_1_2/copy/``, which
is synthesized and laid out by 1.0's flow with the settings in
``flow/discriminator_1_2/``. Any 1.0 target runs on 1.2 as
``make power-TARGET``. Sign-off runs with ``signoff/discriminator_1_2.toml``,
followed by the own checks, the floorplan check, the twelve slots, the
four-state run that watches the macros' pins, the views in
``build/discriminator_1_2/handoff/`` compared with 1.0's, and the power
breakdown (``make power-breakdown``, ``power/breakdown.py``).
``make power-estimate`` gives the power check and breakdown of a layout alone,
to judge a change.

The feedline row
~~~~~~~~~~~~~~~~

``make row-signoff`` builds the feedline row last. ``row/row.mk`` checks that
1.1's and 2.1's abstracts are the same, synthesizes ``row/rtl/feedline_row.sv``
with the slices as cells, and runs the stages in ``flow/feedline_row/`` into
``build/feedline_row/`` (``make row-final``). It then writes one GDS per level
merged with that release's slice layout (``make row-gds``), runs the early run
on the placed row, the sign-offs with ``signoff/feedline_row.toml`` and
``signoff/feedline_row_1250mhz.toml``, and the row's own checks
(``make row-check-all`` and their failing cases, ``make row-check-cases``).
``make row-insertion`` measures the slices' clock insertion that the row's
constraints read, and ``make row-picture`` draws the row's pictures.
