Spare-cell base of the 1.25 GHz grade
=====================================

The base is the grade's netlist laid out by the grade's flow with a spare-cell
stage after global placement (``flow/lib/spares.tcl``, settings in
``flow/grade_spares``), built with ``make spares-layout`` at eight threads into
``build/discriminator_1250mhz_spares`` and signed off with
``signoff/discriminator_1250mhz_spares.toml``. Setup is at SS and hold at FF,
in ps. Three placements of the spare clusters were tried on the working tree
between ``c560fa7`` and the commit that records this run.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Attempt
     - Clusters
     - Outcome
   * - A
     - 12 on a 24 um grid, 8 around the control registers and ring bridge
       together (centre 66.1, 31.1), 3 at the decision unit, 3 at the
       write-back
     - Global route 25 overflowing places, +5.7 at global route, detailed
       routing 0 violations. Sign-off passed every check but the record (no
       rows yet), setup +21.1, hold +6.7. 2.1's read-back gates then stood up
       to 24 um from the return word's registers and missed setup by 5.7
       (run 31).
   * - B
     - 6 around the control registers, 2 around the ring bridge
     - Stopped at global route: setup -40.5 on a scoring-lane product, whose
       full adder drove a detoured wire (279 ps), under the -10 that detailed
       routing starts from. Nothing in the path is a spare.
   * - C
     - 8 around the control registers alone (centre 65.9, 38.8)
     - Global route 19 overflowing places, +12.6, detailed routing 0
       violations; signed off below

Two faults of the first build were mended before attempt A was signed off. A
tie net marked dont_touch was left unrouted by the router, so only the gates
and ties are marked now. And tie nets named like their tie cells
(``spare_control0_tie_0``) made the extracted parasitics unreadable, since
SPEF's ``name:node`` then names a pin: the nets are ``spare_*_low_*`` now.

Figures of attempt C
--------------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - 2.0 (run 28)
     - Spare base
   * - Spare clusters, cells, area
     - none
     - 26, 468, 45.5 um2 (ties included)
   * - Starting utilization (floorplan check, spares counted)
     - 54.7%
     - 55.0% (4,273 + 45.5 + 7,022 um2 over 20,632 um2)
   * - Placed instances
     - 28,525
     - 29,516
   * - Synthesized cells, buffers and ties aside
     - 25,478
     - 25,478
   * - Scan chains
     - 7 x 767 + 250
     - 770 or 771 on each core chain, 250 on the ring chain
   * - Global route overflow, setup at global route
     - 12, not recorded
     - 19, +12.6
   * - Setup at SS, functional and shift
     - +25.8, +4.51 ns
     - +20.2, +4.48 ns
   * - Hold at FF
     - +8.1
     - +6.7
   * - Static IR drop, VDD and VSS
     - 0.92%, 0.78%
     - 0.89%, 0.79%
   * - Power at the workload, TT (estimate)
     - 65.6 mW
     - 65.9 mW
   * - Port registers' clock spread
     - 8.0
     - 11.2
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0

The sign-off of attempt C gave 28 checks passed, with the record check failing
only because ``runs/signoff.csv`` had no row for the base yet. The floorplan
check passed every item, with the spare flip-flops in the core chains. The
digest check passed on the base and failed, as it must, on a copy with one
cell moved by a site (``make spares-digest-case``).

The figures of the release are those of the clean rebuild (run 33); this run
decided the cluster placement.
