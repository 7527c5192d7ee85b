Trial synthesis and the lane count
==================================

The first synthesis of the whole RTL at MAC_LANES = 8 gave these figures at
the slow corner (SS, LVT, RVT and SLVT allowed, registers kept by name), at
commit ``dceefee`` with the synthesis script of ``30ebe9f``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 23,952
   * - Flip-flops
     - 5,597
   * - Clock gates
     - 93
   * - Logic cells, inverters, buffers
     - 13,520, 4,726, 8
   * - Standard-cell area before scan
     - 3,707 um2
   * - Macro area
     - 7,022 um2 (six macros)
   * - Vt share of instances
     - RVT 76.2%, LVT 15.4%, SLVT 8.3%
   * - Worst slack by the synthesis estimate of the layout
     - +4 ps

The plan estimated 35,000 to 45,000 synthesized cells and about 50,000 placed
cells. At eight lanes the block synthesizes to about 24,000 cells and places to
26,462 (run 04). Four lanes would give fewer cells, so eight lanes is the
choice nearest the estimate, and it is also the planned throughput of one
stride every 32 cycles. No logic was added to reach a size, so the block stays
at about half the estimate.

The multipliers were the worry at SS. Each scoring lane and each MAC lane was
synthesized alone first and met 1.0 ns with a few picoseconds in hand when
built for area, and with about 450 ps in hand when built for speed. The whole
design met the period by the estimate, so the RTL was not changed for timing.
