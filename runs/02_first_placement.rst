First placement on the L floorplan
==================================

The first floorplan and placement ran on the trial netlist of run 01 (commit
``dceefee``, flow of ``d451fe7`` with the fence and pin edits that followed,
8 threads).

Outline and utilization
-----------------------

The outline is sized from the starting utilization, standard-cell area after
scan plus macro area over the area of the L. The scan netlist has 4,114 um2 of
cells, so 54% would need an L of 20,624 um2. With all six macros upright, the
east arm needs 94.23 um (84 um bank, 1 um halo, 8 um capture strip and the row
margins) and the north arm at least 80 um. An L of 20,624 um2 with those arms
leaves a notch of only about 21.5% of the box, outside the 27% to 33% that the
demodulator needs. The flow therefore keeps the arms and the smallest notch
(27.2%) and reports the shortfall.

.. code-block:: text

   floorplan: netlist cells 4114 um2 after scan, sized for 4114 um2, macros 7022 um2, L 20624 um2 at 54%
   floorplan: box 167.400 x 197.100 um, notch 87.372 x 102.870 um (27.2%), L 24007 um2, utilization 46.4%
   floorplan: file fence 17.60 x 56.43 um at (61.88 29.16), 2824 cells of 447 um2, 6.3% of 15791 um2 of rows

Three arrangements of the six macros were worked through for a smaller L.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Arms (um)
     - Notch at 54%
   * - Matrix banks in the east arm, weights in the north arm (built)
     - 80.03 and 94.23
     - about 21.5%
   * - North arm cut to what its macros and strip need
     - 76.24 and 94.23
     - about 23.3%
   * - All six macros in the north arm, so the east arm can be 80 um
     - at least 107.6 and 80
     - about 17%

An upright 84 um macro fits only in the north arm above the east arm or in an
east arm of at least 94 um, and the five macro columns do not fit side by side
in an 80 um arm. No arrangement reaches 54% with a notch of 27% or more, so
the miss stands in ``signoff/pending`` as ``floorplan_utilization`` and the
floorplan check reports it as pending.

Placed timing
-------------

.. code-block:: text

   scan: chains 0 to 6 hold 762 763 763 762 763 763 763 flops
   scan: chains 7 to 7 hold 250 flops
   layout: 25717 logic cells, R 72.7%, SL 6.0%, L 21.3%
   worst slack max 33.80
   tns max 0.00
   u_score_lane_b.upper_sum[26]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  919.37  885.57   33.80 (MET)
   gen_lane[3].u_mac_lane.low_product[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  938.97  897.83   41.14 (MET)
   gen_lane[6].u_mac_lane.gen_row[0].row_sum[30]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  930.22  880.79   49.43 (MET)

Placed timing at SS with scan flops, clock gates, 5% OCV and 30 ps of
uncertainty met the period with 33.8 ps to spare (ideal clocks), so no RTL
change for timing was needed. The worst paths are the scoring lanes' partial
sums and the MAC lanes' first multiplier stage. Global placement ended at an
overflow of 0.0995, and the routability estimate asked for 118% in the
tightest 2 um square, over the accumulator file's fence.
