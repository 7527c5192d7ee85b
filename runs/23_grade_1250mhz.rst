Release 2.0, the 1.25 GHz grade
===============================

The grade runs release 1.1's function with ``clk`` at 0.8 ns, in a netlist and
layout of its own inside 1.0's outline and pins. Its RTL is 1.1's copy with
``grade/rtl.patch``, which only widens the ring bridge's core-reset hold-off to
127 cycles. Runs 23 to 26 were made on the files of ``7478c33`` (runs 23 and 24
on the working tree that became it), at eight threads, into
``build/discriminator_1250mhz``. Setup is at SS and hold at FF, in ps.

Run 23: trial at 0.8 ns
-----------------------

Synthesis of the 1.1 copy against ``constraints/func_1250mhz.sdc``, then the
1.0 floorplan (outline, macros, pins, file fence), scan swap, placement,
stitching and repair, and the clock tree, all with OCV and uncertainty as
signed off. ``make grade-path-classes`` (``flow/lib/path_classes.tcl``) counts
each endpoint's worst path at SS by class.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.1 (run 21)
     - Grade, run 23
     - Change
   * - Synthesized cells
     - 24,394
     - 25,494
     - +4.5%
   * - Registers
     - 5,626
     - 5,627
     - +1 (hold-off bit)
   * - Standard-cell area before scan (um2)
     - 3,790.7
     - 3,863.0
     - +72.3
   * - SLVT share after synthesis
     - 7.2%
     - 11.7%
     -
   * - Starting utilization (floorplan check)
     - 54.0% (1.0's start, before the ECO)
     - 54.7%
     - 4,273 um2 of cells after scan
   * - Setup after placement
     - not recorded
     - +21.3
     - no failing endpoint
   * - Setup, hold after the clock tree
     - not recorded
     - +14.2, +10.0
     - clk mean arrival 203.9 ps at SS

Endpoints within 5% of the period (40 ps) of failing, by class:

.. code-block:: text

   classes: 3_place at SS, period 800 ps, 121 endpoints within 40 ps
   classes: MAC multipliers              failing     0  within 5%    87  worst   +21.3 ps  gen_lane[6].u_mac_lane.low_product[8]$_DFF_P_/QN -> gen_lane[6].u_mac_lane.gen_row[0].row_sum[31]$_DFF_P_/D
   classes: scoring multipliers, adders  failing     0  within 5%    34  worst   +21.8 ps  u_score_lane_b.operand[3][4]$_DFF_P_/QN -> u_score_lane_b.high_product[3][19]$_DFF_P_/D
   classes: 4_cts at SS, period 800 ps, 292 endpoints within 40 ps
   classes: MAC multipliers              failing     0  within 5%   180  worst   +14.5 ps  gen_lane[3].u_mac_lane.input_sample[15]$_DFF_P_/QN -> gen_lane[3].u_mac_lane.high_product[18]$_DFF_P_/D
   classes: scoring multipliers, adders  failing     0  within 5%   100  worst   +14.2 ps  u_score_lane_b.weight[0][5]$_DFF_P_/QN -> u_score_lane_b.high_product[0][19]$_DFF_P_/D
   classes: decide                       failing     0  within 5%    12  worst   +21.2 ps  u_decide.best_even[10]$_DFFE_PP_/QN -> u_decide.g_slot[4].slot[1]$_DFF_P_/D

No endpoint of the write-back to W0, the file reads R0 to R7, the SRAM
outputs or the ports came within 40 ps. The worst paths are the MAC lanes'
product and row-sum stages and the scoring lanes' products, each a register
to register multiply or add inside one unit. Synthesis maps them for delay at
the 0.8 ns target with all three flavours and sizes them for it, which 1.0's
1.0 ns target never asked for; that is where the 72 um2 went.

Placed timing at SS was within 5% of the period at the first try, so none of
the grade's plan's remedies was needed for timing: no SLVT beyond what
synthesis and repair chose, no register or macro moved, no change to the clock
tree, and no RTL stage. The 8 cycles of latency margin and the area budget of
185 um2 after scan are not spent on stages (the grade used 132 um2 of it).

Run 24: global routing
----------------------

Attempt 4 was run after ``7478c33``, on its files with the cap added.

The first global route of run 23's tree left 8 overflowing places, where 1.0
leaves 2 (``route_start_overflow``), and the repair's incremental route, which
spends fewer rounds on overflow, left 58. Each place was one to four tracks over
the capacity that the flow keeps back, with free tracks left, in gcells that an
obstacle's edge cuts: the notch's inner corner at (57.0, 94.1) um, lane B's
column's east edge at the file's top (41.6, 86.1 to 87.8) um and the weight
channel's mouth. The strip between lane B's column and the notch's west face
was packed to 85% after placement and 90% after repair, against 81% and 87% in
1.0.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Attempt
     - Change
     - Outcome
   * - 1
     - A partial placement blockage, cells to 70%, over the strip from the
       fence's top 24 um up (43.5 to 57.0 um by 85.6 to 109.6 um)
     - Worse: 90 places after the first route and 107 after repair, moved
       north of the box, and setup -69.6 ps on the detoured routes. Dropped.
   * - 2
     - Routability-driven placement
     - The same placement and the same figures: the placer's overflow never
       rose to where its routability pass starts. Dropped.
   * - 3
     - Route every net again with the first route's 100 rounds when the
       incremental route leaves more than may start detailed routing
       (``flow/lib/grt.tcl``; 1.0 never takes this branch, and its layouts
       came out byte for byte the same), and let the grade start detailed
       routing from up to 12 such places
     - 12 places, setup +11.2 ps, hold +1.8 ps at global route. Detailed
       routing went 3,174, 1,006, 512, 219, 143 and 0 violations in six
       rounds, and ended with setup +21.8 ps and hold +5.8 ps on the layout
       program's extraction.
   * - 4
     - On attempt 3's flow, a lighter cap, cells to 80%, over the 12 um above
       the fence's top alone, where attempt 3's corner places lie
     - Far worse: 155 places after the first route, 3,328 after routing again,
       and setup -913.9 ps at global route. Dropped.

Attempt 3 is the grade's flow. Detailed routing starts there from 12
overflowing places, not from none, which its settings say with this reason.
Both caps on the corner's density made global routing worse, not better, so
the overflow stays as the 1.0 flow's two places at lane B's column do: counted
against a macro's or the notch's blocked tracks, and closed by detailed
routing.

Run 25: full flow and sign-off
------------------------------

``make grade-layout`` to GDS, then sign-off's parasitics of the routed layout,
the scripted ECO on them (setup +25.4 ps and hold +3.0 ps before it; 16 nets
touched for hold), and ``signoff run signoff/discriminator_1250mhz.toml``: 28
checks passed, and the record check failed only because ``signoff.csv`` had no
grade row yet (SIGNOFF FAIL, on record alone).

.. code-block:: text

   PASS  slack        33 of 33 items passed
   setup/func/SS   0.025834 ns, gen_lane[6].u_mac_lane.input_sample[9]$_DFF_P_/QN to gen_lane[6].u_mac_lane.high_product[13]$_DFF_P_/D
   hold/func/FF    0.008119 ns, gen_lane[7].u_mac_lane.gen_row[0].row_sum[7]$_DFF_P_/QN to gen_lane[7].u_mac_lane.gen_row[1].row_sum[5]$_DFF_P_/SI
   output_setup/func/SS 0.085872 ns, u_decide.dec_final$_DFF_P_/QN to dec_final
   PASS  ir  drop/VDD 0.92071 % (at most 3); drop/VSS 0.78414 %
   PASS  clocks  port_skew/func/SS/clk 0.0080447 ns (at most 0.04); slew/func/TT 39.767 ps (at most 60)
   PASS  power  total 65.57 mW on the run test=workload, mode func, corner TT
   PASS  drc  0 violations; PASS lvs; PASS equiv; PASS rtl; PASS gatesim 18 of 18
   PASS  goals  latency_beyond_stride 48 (at most 56); die_area_um2 29488 (at most 29500)
   ERROR record  runs/signoff.csv has no row for discriminator_1250mhz

On the same layout ``make grade-own-checks grade-layout-check`` passed all
five own checks and the floorplan check: scan shift through all eight chains
(767 flops on each core chain, 250 on the ring chain), four-state, SLVT 4.4% of
28,525 instances, the file fence (8.1% of the rows) with every read and write
port's slack at SS and FF free of exceptions (R0 to R7 setup +97 to +117 ps at
SS), the port registers' clock arrivals, and a starting utilization of 54.7%.
``make grade-views-same-case`` wrote the grade's views and found the same
abstract size, 392 pins with the same shapes, the same die area and the same
pin places as 1.0's, and caught a pin moved by a track.

Run 26: function at 0.8 ns
--------------------------

``make grade-function``: the locked bench, patched as for 1.1, passed all nine
runs unchanged at 0.8 ns, the overrun run among them, with 80 cycles from the
final beat to its word. Lines 100% and branches 99.6% covered; mutants 29 of 30
and 20 of 20 in control logic, with the ring agent's known survivor.

Run 27: the grade's own bench
-----------------------------

``grade/tb/grade_tb.sv`` is a second testbench of the same top, which sign-off
runs as an extra bench for coverage and mutants, and ``make grade-own-bench``
runs in the simulator. Its runs, each under 2 s:

- ``reset_holdoff``: 34 short core resets (``rst_n`` low 0.6 to 1.4 ns, ending
  just before a core edge), swept over the two ring periods before a request's
  check word and the two latest phases, each with a WRITE_ENTRY or WRITE_ROW in
  flight that the ring side abandons. No abandoned request may be executed, a
  READ_ENTRY sent at the first ring edge that accepts it must be, and a write
  after the hold-off must read back. It runs at the ring clock 1% slow
  (10.1 ns), 6% slow (10.6 ns) and at a ratio of 23.9 (19.12 ns).
- ``ring_writes_traffic``: 160 WRITE_ENTRY requests during 32 windows at full
  rate, with each check word placed 0 to 31 cycles after a beat so that the
  written entries meet every cycle of the stride, ramp strides that clip and
  so change the erasure flags while writes land, every decision word checked
  against the model and every written entry read back.

On the grade's RTL all four runs pass in the simulator and in sign-off's
Verilator build: 34 of 34 abandoned requests were refused in each hold-off run,
1,578 decision words checked in the traffic run. ``make grade-holdoff-case``
runs the 6%-slow run on release 1.1's RTL at 0.8 ns, where it fails:

.. code-block:: text

   grade-holdoff-case: MISMATCH at 57494.8 ns (cycle 71868): trial 32: the core executed a WRITE_ENTRY of 1893019 to entry 0 that the ring side reported as abandoned
   grade-holdoff-case: MISMATCH at 58567.2 ns (cycle 73209): trial 33: the core executed a WRITE_ROW to lane A row 5 that the ring side reported as abandoned
   grade-holdoff-case: the 63-cycle hold-off was caught

At the 1% slow ring clock of review G1 the run passes on 1.1's RTL too. The
review's case needs the crossing's wire or a third synchronizer flop, which
simulation of the RTL does not have. A sweep of the ring period in Verilator,
64 phases a point, found the first executed abandoned request at 10.58 ns for
63 cycles (ratio 13.2) and at 20.9 ns for 127 cycles (ratio 26.1).

Each check was seen to fail on a hand-made fault in a scratch copy, not kept:
a write-back idle signal that covers only the R6 issue lost 10 writes to
entry 15 in ``ring_writes_traffic``; two stages added before W0 fired the
``read_after_write_back`` assertion (and ``flags_of_own_stride`` in the
simulator); a hold-off removed failed ``reset_holdoff`` even at 10.1 ns with 30
of 34 requests executed. One stage added before W0 passed: W1 and the late W0
meet in one cycle, and W1 wins as the interface states, review G3's case of no
slack.

``make grade-function`` with the extra bench: bench 13 of 13, lines 100%,
branches 99.6%, mutants 29 of 30 and 20 of 20 (the same by the locked bench
alone, which is what binds at a release). The one drawn mutant in the grade's
own logic, ``holdoff_done`` stuck at 0, was caught.

The resets of ``reset_holdoff`` are far shorter than the 80 ns that the
integration notes ask for; they follow the review's case, which the hold-off
exists for. Both benches stop at time 0 on the RTL's own assertions
(``lanes_in_step``, ``one_memory_done``) when registers start random, before
any reset; sign-off's RTL runs start from zero, and its netlist runs from
random starts have no assertions.

Run 28: clean rebuild of the three releases
-------------------------------------------

A fresh clone of ``c3f8d50`` with ``build/`` pointing to an empty folder, an
empty home and only the machine's tool paths in the environment, ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 73 minutes. Each
configuration gave SIGNOFF PASS, and the own checks (5 of 5), the floorplan
check, the twelve slots and the views with their cases passed on each layout:

.. code-block:: text

   SIGNOFF PASS discriminator: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS discriminator_1_1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS discriminator_1250mhz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   check: PASS utilization at start: 54.7% (cells 4273 um2 after scan, macros 7022 um2, L 20632 um2), target 54% within 1 point
   twelve-slots: clk at 0.800 ns, ring_clk at 10.000 ns
   TWELVE SLOTS PASS
   views-same: PASS, size 171.45 x 171.99 um, 392 pins with the same shapes, the same die area and 392 pin places

``--record`` wrote the grade's rows into ``signoff.csv`` and left 1.0's and
1.1's rows as they were; the grade's figures are run 25's to the last digit
(setup +25.834 ps, hold +8.119 ps, 65.566 mW, 25,488 synthesized cells). The
record check is not applicable in a run that records.

Run 29: release run of 2.0
--------------------------

In the same clone, moved to ``e48d92e`` (which adds the grade's rows to
``signoff.csv`` and changes no build input), ``signoff run
signoff/discriminator_1250mhz.toml --release`` on run 28's layout took 10
minutes:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS discriminator_1250mhz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a clone with no lock folder beside
it; ``signoff lock`` in the working checkout at ``e48d92e`` gave LOCK PASS. At a
release, coverage and mutants count the locked bench alone: 100% of lines,
99.6% of branches, 29 of 30 and 20 of 20 mutants.

1.1 against the grade
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1 (run 21)
     - Grade (run 25)
   * - Clock
     - 1.0 ns
     - 0.8 ns
   * - Setup at SS, hold at FF (ps)
     - +35.3, +8.1
     - +25.8, +8.1
   * - Placed cells
     - 26,683
     - 28,525
   * - Standard-cell area (um2)
     - 4,445
     - 4,623
   * - SLVT share
     - 2.7%
     - 4.4%
   * - Power at the workload, TT
     - 51.9 mW
     - 65.6 mW
   * - IR drop, worst rail
     - 0.71%
     - 0.92%
   * - Latency, final beat to word
     - 80 cycles, 80 ns
     - 80 cycles, 64 ns
