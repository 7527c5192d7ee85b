Release 2.2, rebuild and row sign-off
=====================================

Run 36 had two parts in one fresh clone with ``build/`` linked to an empty
folder and an empty home. First ``make signoff THREADS=8`` on ``e0bfad2``
rebuilt the five block levels from the RTL: SIGNOFF PASS for 1.0, 1.1, 2.0, the
spare base and 2.1, each with its record check met, so their recorded figures
are unchanged. The clone was then moved to ``21621f1``, where ``make`` redid
only the views of the five levels (the new Liberty with scan arcs; the content
stamps of every layout stage were unchanged) and built the row
(``make row-final row-gds row-designs``, under a minute). Both row levels were
signed off side by side with ``--record`` at ``-j 7`` each (55 minutes, most of
it DRC), beside the early run, and the row's own checks followed at
``c51ed5b``, which adds only the checks.

.. code-block:: text

   SIGNOFF PASS discriminator: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS discriminator_1_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS discriminator_1250mhz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS discriminator_1250mhz_spares: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS discriminator_2_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL feedline_row (not signed off): 26 passed; failed: gatesim; open: parasitics, electrical
   SIGNOFF FAIL feedline_row_1250mhz (not signed off): 26 passed; failed: gatesim; open: parasitics, electrical

Both row levels pass drc (0 violations), lvs, routing, slack, clocks, sdc,
constrained, exceptions, electrical but for the stream ports, grid, ir, power,
macros, levels, goals, faults, bench, coverage and mutants. ``gatesim`` fails
as in run 35: the slices' RTL assertions stop the random starts before the
reset has acted. ``parasitics`` and ``electrical:port_buffers`` fail only on the
3,144 stream nets and ports, on the two 'tool:' rows of ``signoff/pending``.
The first try of this part, on ``cfd163c``, also listed six ``scan_out``
ports with no buffer, which the port buffering passed over under case
analysis; ``21621f1`` buffers them, and the try was stopped and run again.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``feedline_row``
     - ``feedline_row_1250mhz``
   * - Setup at SS, functional / shift (ps)
     - +132.6 / +4,448.7
     - +23.0 / +4,414.6
   * - Hold at FF, both modes (ps)
     - +4.9
     - +3.0
   * - IR drop, worst rail
     - 0.14% (0.97 mV)
     - 0.17% (1.22 mV)
   * - Row's placed cells, cell area
     - 1,494, 176.3 um2
     - 1,494, 176.3 um2
   * - Power with the slices (mW, estimate)
     - 623.2
     - 792.1
   * - Bounding box (um2)
     - 421,130
     - 421,130

Own checks
----------

``make row-abstracts-case row-check-all`` and ``make row-check-cases``: five of
the six checks pass, and every failing case is caught.

.. code-block:: text

   flat: 1_1 func FF     setup    316.9 ps (decisions at slice 6), hold    7.0 ps (stream at slice 4), hops' hold   58.4 ps (ring_hop at slice 5)
   flat: 2_1 func SS     setup     40.4 ps (decisions at slice 7), hold   42.1 ps (stream at slice 4), hops' hold  203.6 ps (ring_hop at slice 5)
   flat: 2_1 shift FF    setup   4871.7 ps (ring_in at slice 0), hold    3.9 ps (scan_in at slice 0), hops' hold   36.0 ps (scan_hop at slice 5)
   skew: 1_1 SS   ring_clk pins, worst   23.1 ps from slice 5 to 6
   check: PASS neighbour skew 1_1 FF: clk pins 8.0 ps, ring_clk pins 18.0 ps, ring_hop registers 20.2 ps, ...
   row-check-stream-ports: PASS
   row-check-port-table: PASS
   row-check-scan-shift: PASS
   check: FAIL supply pins on M9: supply pins on M1 M2 M6 M8 M9
   row-check-all: 5 passed, 1 failed
   row: the changed obstruction was caught
   row-check-floorplan-case: the swapped slices were caught
   row-check-stream-ports-case: the open port was caught
   row-check-scan-shift-case: the crossed hops were caught

Flat timing of every slice's signed-off netlist and parasitics with the row's
passes in both modes at SS and FF for both releases; the hops' worst hold is
+36.0 ps (2.1, scan hop 5 to 6, FF). The floorplan check fails on one item: the
VDD and VSS ports also hold shapes on M1, M2, M6 and M8 at the east die edge,
where the margin's rails and straps reach it, besides the 192 M9 straps. The
cure is to remove those pin shapes after the grid is built, which needs a new
layout and sign-off; it is listed as open.

Port groups, 2.1 level, SS (``build/feedline_row/checks/port_table_2_1.txt``,
in ps; ``excess`` is the row's slack less the slice's own less the row's wire,
negative where the row reads harsher):

.. code-block:: text

   mode   corner group      slice check      views      flat     slice  row wire    excess
   func   SS     stream         0 setup      144.2     143.7     154.2       3.1      -6.9
   func   SS     stream         0 hold        39.5      42.2      52.1       3.4     -16.0
   func   SS     decisions      0 setup       24.5      42.2      92.4      30.2     -37.7
   func   SS     decisions      0 hold        83.0      66.6     104.2      31.0     -52.2
   func   SS     ring_in        0 setup     4414.5    4428.6    4480.7      37.8     -28.4
   func   SS     ring_out      11 setup     4940.6    4974.7    5043.4      60.7     -42.1

No group reads kinder than the slice's own slack less the row's wire, so the
budgets count from no later instant than the block's. The decisions read 26 to
56 ps harsher, mostly the on-chip variation of the row's 530 ps tree, which the
slice's own figure does not carry.

Not run: the ``--release`` runs of the two row levels, which would stop on the
failed and open items above.
