Feedline row, layout and first sign-offs
========================================

Run 35: the row's flow (``make row-final row-gds``) and its sign-off, run by
parts with ``--only`` on the working build, from ``2d8261a`` to ``cfd163c``.
Each try below changed one thing at its cause.

Floorplan and grid
------------------

The first floorplan placed the slices at a pitch of 181.44 um, the smallest
whole number of the vertical tracks' common pitch (2.88 um) above the slice and
a 10 um channel. The grid's M9 pairs then had to follow each slice's straps,
whose 21.6 um pitch does not divide 181.44 um, and the power-grid generator
dropped or moved the pairs that it could not fit over the slices. At 194.4 um
(nine strap pitches) one pattern of M9 pairs lies on every slice's straps and
continues through the channels; the pitch also keeps the slices' M3 to M6 pins on
the row's tracks. The bounding box grew from 393,558 to 421,130 um2, against
the goal of 450,000 um2. M9 stripes shorter than the die stayed out of the grid
until they were extended to the die's edge; the straps over the slices are then
added by the floorplan script as the row's 192 supply pins.

Rows first filled the whole comb, channels included (3,835 rows and 15,392 end
caps); they now stand in the south margin alone, a row short of the slices.

Routing against the slice's abstract
------------------------------------

The first detailed route left 5,180 violations, all at the slices' pins: the
released abstract cuts each pin out of its obstructions with 0.024 to 0.04 um
to spare, and the kit asks 0.072 um on M4 and M5, and up to 1.0 um on M9, from
a wide shape. Every wire at a decision or ring pin and every M9 strap over a slice
strap broke it. ``row/access_lef.py`` writes the router's copy of the abstract
with the obstructions trimmed back by the layer's widest spacing (622 shapes);
pins, size and outline are unchanged, and the released abstracts of 1.1 and 2.1
are the ones checked equal. The next route had no violation.

Two tries put the stream ports at the notch face with a stub to the slice pin,
so that the stream nets would carry a wire: a port touching the face broke the
end-of-line rule against the outline (9,432 to 12,576 violations), and one
0.048 um inside the face left no gap to the pin, which stands 0.096 um inside. The
ports went back onto the slices' pins. The parasitics check then counts the
3,144 stream nets as unrouted, and the electrical check asks for a buffer at
each stream port; both are 'tool:' rows in ``signoff/pending``.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Try
     - Worst at SS, 0.8 ns
     - Worst hold at FF
   * - Budgets by ``-reference_pin`` at each slice's clock pin
     - +14.6 ps
     - -20.8 ps (stream)
   * - Virtual reference clocks, flow session
     - +25.9 ps
     - +86.7 ps
   * - Sign-off, slice Liberty with scan arcs (so3)
     - +23.0 ps
     - +2.8 ps (stream)

The row's trees reach the twelve clock pins 504 to 532 ps after the ports at
SS, since the ports stand in the middle of a 2,331 um edge and M5 carries
19 ohm/um. With ``-reference_pin``, the timer takes the reference's arrival
early (0.95) and the capture late (1.05) without crediting their common path, 41 ps
at FF, more than the 27 ps that the slice keeps inside between its insertion
and its stream hold requirement. Each slice's budgets now count from a virtual
clock whose latency is the row's arrival at its clock pin, read before the
derates are set, plus the slice's own insertion.

The slices' Liberty gave 2.1's clock a minimum period of 805.3 ps at SS, which
failed the row's ``min_period`` item by 5.3 ps: the model writer takes it from
the views' own extraction, 25 ps slower than the sign-off's. The views script
now sets it from the sign-off's parasitics, 780.4 ps. A power session stopped on
the constraints' first read of a clock arrival before any timing; the
constraints now time the design first.

Results of the parts, 2.1 level
-------------------------------

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed, 4128 s
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  bench        5 of 5 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       2 of 2 items passed
   FAIL  gatesim      0 of 2 items passed
         fails from seed1, seed2, seed3, ones: discriminator.sv:418: Assertion failed in
         ...u_g_slice[10].u_discriminator.score_lane_latency
   figures: die_area_um2=4.2113e+05 power_mw=792.06 setup_slack_ns=0.023017
            hold_slack_ns=0.002828 ir_drop_pct=0.194

The row's gate simulation runs the slices as RTL from random starts. The
slices' assertions ``score_lane_latency`` and ``flags_of_own_stride`` are
enabled by the synchronized reset, which a random start leaves high until the
reset synchronizer's second stage has been clocked, so they fail on the first
clock edge. The block's own gate simulation never met them, since its netlists
hold no assertions. A bench that drops both resets before the first edge
did not help, as the synchronizer asserts its output only through its clocked
stage. The cure is a reset-seen guard on these assertions, as
``lanes_in_step`` has, which changes the slices' RTL; release 2.2 leaves the
slices as they are, so the item stays failed (see the release notes, Release 2.2).

Not checked in this run: the row's own checks, which run 36 gives.
