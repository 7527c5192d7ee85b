Release 2.1, the tone mask as a metal-only ECO
==============================================

``make mask-layout`` checks the base digest, synthesizes 2.1's copy, compares
it with the base's netlist register by register (``flow/lib/eco_cones.py``:
8 new registers, the mask bits, and 16 changed, each tone's erasure flag and
the return word's bits 7:0), maps the change onto spare cells
(``flow/discriminator/eco_tone_mask.tcl``), routes the nets whose pins changed
with every other net held as special wiring (``flow/lib/eco_route_held.tcl``)
and splices them into the patched layout (``flow/lib/def_splice.py``). Each
attempt below ran on the working tree between ``c560fa7`` and ``44ca58d``, at
eight threads, on spare-base attempt A (first four) or C (last) of run 30.
Setup is at SS and hold at FF, in ps.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - Try
     - Sign-off found
     - Fix for the next try
   * - 1
     - ``frozen`` failed on M1 to M4, the layers listed: the table's
       ``layers`` names the layers that must stay, not those that may change.
       Setup -31.1 at SS on 9 mask-bit inputs: the x1 NOR2 and INV that
       select load or hold drove nine inputs each, with 0.21 ns of slew.
     - List the kept layers. Put a spare buffer behind each select, and let a
       mask bit take an upsized spare flip-flop too.
   * - 2
     - ``frozen`` failed on V4 to M7: 16 of the changed nets ran partly on M5
       to M7, and the router rips up a changed net whole, so their wires
       there went. Holding such a net's old wires as special shapes of its
       own stopped at pin access (DRT-0073), since its own shapes then cover
       its pins.
     - Keep V7 and up, M8, M9 and the grid; M1 to M7 with V1 to V6 may
       change (the plan's derivation).
   * - 3
     - Slew 0.329 ns at the erasure gates (limit 0.32): each mask flop drove
       60 um to the decision unit. Setup -28.0 on the return word's bit 6,
       whose read-back AO21 stood 24 um away.
     - A spare buffer beside each mask bit for the far wire. Take the
       read-back gates in order of the return word's slack on the base.
   * - 4
     - ``equiv`` and ``rtl``: the return word's bits 7:0 differed from the
       RTL, which clears them in reset even while ``executing`` is still
       high. Setup -5.7 on bit 0 through a read-back gate 24 um away.
     - Gate the read select with ``core_reset_n``. Rebuild the base with its
       control clusters centred on the control registers (run 30, C).
   * - 5
     - ``equiv`` left eight low-product registers of MAC lane 0 undecided:
       2.1's free resynthesis built that product unlike the base netlist
       that the ECO keeps. Following the base's operator choices alone left
       the same eight.
     - Synthesize 2.1 with the base's register list and operator choices
       (``SYNTH_LIKE``, ``SYNTH_LIKE_NETLIST``): ``equiv`` then passed in
       23 s.

The ECO
-------

The change list is ``runs/discriminator_2_1_eco_changes.txt``, written by the
ECO script: 75 spare gates (8 flip-flops, 8 AO22, 8 AO21, 15 NOR2, 15 NAND2,
10 INV, 11 BUFx2) of the base's 468 spare cells, no cell added, removed,
resized or moved, fill included. 130 nets changed their pins, and exactly
those were rerouted, on M2 to M4, with 0 router violations after four passes.

.. code-block:: text

   eco: the new netlist adds 8 registers and changes 16, as mapped
   eco: return word bit 2, 132.9 ps on the base, read back on spare_control2_ao21x1_0
   eco: 130 nets changed their pins and are to be routed
   eco: 0 cells added, 0 removed, 0 resized, 0 moved, 0 registers on the clock tree
   route: 32300 nets held as 665260 special shapes

The masks that change are M1 to M7 and V1 to V6. The base's cells, fill,
pins, pin order, outline, clock tree, ports, and V7 to V9, M8, M9 and the grid
stay, as the frozen check shows.

Timing before and after repair
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - First ECO (try 1)
     - After repair (try 5)
   * - Setup at SS, functional
     - -31.1, 9 endpoints miss
     - +19.5, none misses
   * - Hold at FF
     - met (figure not kept)
     - +6.7
   * - Slew over the limit
     - 0 (the far mask wires came with try 2)
     - 0
   * - Worst new path
     - request copy to a mask bit, 0.96 ns of arrival against 0.93 required
     - no new path among the worst
   * - Cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 116
     - 0, 0, 0, 0; 130

Sign-off of try 5 passed 29 checks, every one but the record check, which
had no row for 2.1 yet.

The release figures come from the clean rebuild, run 33. What this run did not
reach: the ECO changes five more masks (M5 to M7, V4 to V6) than the new nets
need, because the router cannot add branches to a net without rerouting it.
