Sign-off pass and the clean rebuild at RTL freeze
=================================================

Run 06 was the first full sign-off without an open item (commit ``89a9f27``,
built on the layout of run 05). Run 07 froze the RTL and the outline (commit
``1e05701``), removed ``build/discriminator`` and ran ``make signoff`` from
scratch at 8 threads: synthesis, layout, the pre-ECO extraction, the ECO, the
whole sign-off and the project's own checks. It gave the same layout and the
same figures as run 06, which shows that the committed files rebuild the
signed-off block.

.. code-block:: text

   PASS  slack        33 of 33 items passed, 101 s
   PASS  crossings    7 of 7 items passed, 126 s
   PASS  lvs          7 of 7 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  clocks       13 of 13 items passed, 292 s
   PASS  routing      6 of 6 items passed, 305 s
   PASS  bench        13 of 13 items passed, 318 s
   PASS  rtl          7 of 7 items passed, 421 s
   PASS  power        4 of 4 items passed, 433 s
   PASS  gatesim      18 of 18 items passed, 452 s
   PASS  ir           2 of 2 items passed, 533 s
   PASS  mutants      2 of 2 items passed, 600 s
   PASS  drc          3 of 3 items passed, 609 s
   SIGNOFF PASS discriminator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 08 repeated the whole sign-off at commit ``86ec17d``, after the last
changes to the checks, the make targets and the documents. The layout was not
rebuilt, since none of its inputs had changed. It gave SIGNOFF PASS with the
same figures, and its record check found every figure within 2% of
``runs/signoff.csv``.

Antenna is not applicable because the ASAP7 technology LEF has no antenna
rules. The record check compared nothing in run 07 because that run wrote
``runs/signoff.csv`` (``--record``); the file came out unchanged from run 05.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
   * - Setup slack at SS, functional and shift modes
     - +30.6 ps, +4,528 ps
   * - Hold slack at FF, functional and shift modes
     - +6.8 ps, +3.9 ps
   * - Clock skew, mean insertion delay of ``clk`` at SS, clock-pin slew at TT
     - 28.8 ps, 208 ps, 37.5 ps
   * - Port registers from the mean clock arrival
     - at most 6.9 ps
   * - Placed cells, registers
     - 26,468, 5,597
   * - Standard-cell area, utilization of the core rectangle
     - 4,407 um2, 35.4%
   * - Wire length, vias
     - 309,857 um, 293,270
   * - Power at the workload, typical corner (estimate)
     - 51.7 mW, 38.2 mW in the SRAMs, 0.79 mW leakage
   * - Static IR drop
     - 0.77% (5.4 mV)
   * - Coverage, lines and branches
     - 100%, 99.6%
   * - Mutants caught, all and control logic
     - 96.7%, 100%
   * - DRC, router violations
     - 0, 0

The utilization of the core rectangle counts the notch, which holds no rows.
The starting utilization over the L, as the specification defines it, is
46.4% (run 02).

Accumulator file
----------------

The project's file check on the signed-off layout, with the sign-off's
parasitics and propagated clocks, gives the region and the worst slack of each
port in ps. No exception touches any of the ten ports.

.. code-block:: text

   check: PASS fence share of the placeable area: fence (61.83 29.16) to (79.49 85.59) um, 996 um2, 6.3% of 15791 um2 of rows, at most 12%
   check: PASS file cells inside the fence: 2855 cells of 463 um2 (46% of the fence), 0 outside
   check: PASS file cells contiguous: 52 bins of 5 um hold file cells, connected groups: 1
   file: port    SS setup    SS hold   FF setup    FF hold endpoints
   file: R0         235.1      128.1      616.2       48.0        28
   file: R1         247.3      110.7      626.8       39.6        28
   file: R2         320.1      188.1      661.4       81.2        28
   file: R3         207.3      131.3      601.4       54.4        28
   file: R4         218.9      190.9      609.5       82.3        28
   file: R5         189.7      164.1      600.4       69.9        28
   file: R6         257.9      176.0      633.1       76.7        24
   file: R7         192.1      206.3      586.1       92.3        30
   file: W0         177.4      100.7      537.3       49.2       400
   file: W1         241.3      155.1      615.9       67.6       400

Port registers
--------------

.. code-block:: text

   clock: clock    corner registers     least      mean      most from mean
   clock: clk      SS           340     220.3     226.3     230.0       6.0
   clock: ring_clk SS           206     110.6     114.3     118.6       4.4
   clock: clk      FF           340     131.8     134.2     137.7       3.4
   clock: ring_clk FF           206      58.3      67.1      72.1       8.8

Reset tree
----------

An STA query on the same layout, with the sign-off's SS parasitics and the
functional constraints, traced the paths from the core reset pipeline's last
two flip-flops (``u_core_reset.assert_stage``). Every path from them ends at a
register and is timed like any other, the worst with 247 ps of setup slack at
SS. No path leads from them to an SRAM's ``addr_in``, ``we_in`` or ``ce_in``
pin without a register between, so a reset cannot reach an SRAM's address and
write enable on either side of one clock edge. The query was run by hand and
is not part of the project's checks.

What was not run
----------------

The hand-off views were written by ``make views`` after run 07 and checked by
the project's view check. They were not read by a chip-level flow. The SRAMs'
timing views are typical only, so every SRAM path is derated by 10% and its
figures are estimates. Scan is checked by the shift simulation only, not by
capture patterns.

One mutant survives the bench: ``reset_history[1]`` of the ring agent stuck
at 1. It shortens the time that the ring side gives a late acknowledge after a
core reset, and a sweep of the core reset across a file read's crossing in
0.25 ns steps (280 points) gave the same outcome as the design at every point,
because the last acknowledge that the core can raise reaches the ring side one
ring edge before the mutant would abandon the request.
The mutant bars pass without it.
