Second outline at 54%
=====================

The first outline missed the starting utilization (46.4%, run 02), because it
kept three weight columns side by side in an 80-um arm. The second outline
stacks each lane's 256x64 under its 256x128 in one column that runs the full
height of the west arm, and sizes the L from the frozen netlist at 54% with a
30% notch. The RTL is the frozen one (``c64391c``). Every attempt below ran
synthesis to global route at 8 threads, and each was judged at placement and
global route by its congestion report, its placed picture and its paths.

.. code-block:: text

   floorplan: weight arm 57.564 um, box 171.450 x 171.990 um (29488 um2), notch 113.886 x 77.760 um (30.0%), L 20632 um2, utilization 54.0%
   floorplan: channel of lane_a_wide and lane_a_narrow and lane_b_wide and lane_b_narrow keeps 155 um2 for 424 inputs, cells to 75%
   floorplan: file fence 17.66 x 56.43 um at (44.01 29.16), 2855 cells of 448 um2, 8.0% of 12476 um2 of rows

Attempts
--------

Overflow counts the global router's overflowing places after its first pass
and after the repairs at global route. Slack is the flow's own timer at global
route, setup at SS and hold at FF, in ps.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Overflow
     - Setup
     - Hold
     - Where it crowded
   * - 1
     - 55.62-um weight arm (12.1-um west strip), 256x64 at the channel's mouth,
       file fence at the inner corner
     - 3, 3
     - +14.6
     - +3.7
     - Vertical, one track over, at the west strip's foot (x 42.8 to 50.2,
       y 93.5 to 95.2)
   * - 2
     - Partial blockage (17%) on the west strip, fence lowered onto the
       columns' foot
     - 23, 118
     - +6.3
     - +3.7
     - Horizontal, at the inner corner (x 45 to 60, y 75 to 95)
   * - 3
     - Fence back at the inner corner, blockage kept
     - 269, 282
     - -232
     - -0.8
     - Around the fence's top (x 50 to 80, y 70 to 100)
   * - 4
     - No blockage, 256x128 at the channel's mouth, 14-um west strip
     - 5, 13
     - +30.2
     - +3.6
     - The strip's foot and lane B's column edge
   * - 5
     - Placement told to use the routing estimate
     - as 4
     - as 4
     - as 4
     - The placement came out the same, so the placer had used the estimate
       already
   * - 6
     - Scoring lanes' registers held below the columns by a region
     - 1,280
     - -17.6
     -
     - Everywhere around the region, which packed the registers apart from
       their logic
   * - 7
     - 256x64 at the channel's mouth again, 14-um west strip, no region
     - 2, 2
     - +17.4
     - +3.4
     - Horizontal, three tracks over, in the two gcells at lane B's column
       edge at y 86 to 87, where M6 alone crosses the macro

Causes
------

Attempt 1 showed that the west strip above the inner corner is the neck of
the L. The placer filled it with the west face's capture and transport
registers, half of the stride buffer, 101 weight read registers and part of
scoring lane A, and all their wires turned south through the strip's foot.
Blocking the strip (attempts 2 and 3) moved the same cells into the inner
corner, where they crowded worse, with or without the fence there. So the
strip must hold those cells and be wide enough for their wires, and the fence
stays at the inner corner, where it keeps the corner from filling.

With the 256x128 at the channel's mouth (attempt 4), its read outputs sit
below the inner corner and the 256x64's high in the column, and 134 read
registers left the channel for the strip. The 256x64 went back to the mouth.
Holding the scoring lanes' registers in place (attempt 6) separated them from
their unnamed logic, which synthesis flattens, and is not kept.

Attempt 7 left two overflowing gcells at the east edge of lane B's column,
where the gcell's capacity counts the macro's blocked tracks. Detailed routing
was started from it with ``route_start_overflow`` at 2, and it closed with no
violation.

.. code-block:: text

   route: 2 overflowing places after global routing
   [INFO DRT-0199]   Number of violations = 3094.
   [INFO DRT-0199]   Number of violations = 48.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 violations after detailed routing
   worst slack max 24.36
   worst slack min 5.50

The sign-off of this layout is run 10.
