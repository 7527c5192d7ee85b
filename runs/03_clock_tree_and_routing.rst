Clock trees and routing
=======================

These runs took the placed design of run 02 through the clock trees, global
and detailed routing, fill and the GDS merge (flow of ``e8b547a``, 8 threads).
Three causes were found and mended between them.

Global-route overflow
---------------------

The first global routes overflowed in 17, then 2, then 1 places, each one
track over with free tracks beside it. The places lay over the accumulator
file's fence, the MAC lanes, the weight macros' pin edges and the notch's
west-face pins. The fence density went from 0.60 to 0.45 (the fence is still
6.3% of the rows, against the 12% limit), the stream pin pitch from 0.384 to
0.48 um, and the layer adjustments were set to 0.3 on M2 and M4, 0.15 on M3
and 0.1 on M5 to M7. Global routing then closed with no overflow. The stage
now stops on any overflow, or on setup worse than -10 ps, and keeps the
stopped database apart so that make never takes it as done.

Hold buffers
------------

A 10 ps hold margin at global route added 765 buffers on ends that already
met hold. Hold repair now pads only the ends that miss, with a 3 ps margin,
and the HB delay cells are freed for it. Hold buffers fell from about 1,800
to about 495.

Ports and scan-in hold
----------------------

The first sign-off of the routed layout found 18 ports without a buffer and
shift-mode hold from ``scan_in`` failing by 39 ps at SS. Placement now buffers
every port, and the scan-in hold paths are timed in the flow.

Figures
-------

Setup is at SS and hold at FF, in ps, from the flow's own timer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Hold
     - Overflow
     - Router DRC
     - Logic cells
     - SLVT
   * - 3_place (ideal clocks)
     - +24.3 / 0
     -
     -
     -
     - 25,629
     - 6.4%
   * - 4_cts
     - +17.3 / 0
     - +10.0
     -
     -
     - 26,291
     - 3.6%
   * - 5_1_grt
     - +21.6 / 0
     - +3.7
     - 0
     -
     - 26,368
     - 2.8%
   * - 5_2_route, extracted
     - +23.9 / 0
     - +4.6
     -
     - 0
     - 26,436
     - 2.8%

The clock trees use M5 to M7 trunks with LVT buffers and a 40 ps skew bound.
``clk`` reaches its registers 202 ps (SS) and 121 ps (FF) after its port,
with the port registers at most 6.8 ps from the mean, and ``ring_clk`` 99 ps
and 57 ps. The SRAM clock pins each get their own buffer as a leaf of the
register tree, since hanging them on the nearest leaf after the tree made them
130 ps late (their pins sit at the far end of the 84 um edge).
