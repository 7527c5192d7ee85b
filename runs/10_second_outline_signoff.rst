Sign-off of the second outline
==============================

Run 10 routed attempt 7 of run 09 in the working build (commit ``edb0821``,
8 threads) and ran the whole sign-off on it. Run 11 rebuilt the same design
from a clean checkout of ``0796ac0`` with an empty build folder, ran
``make signoff`` with ``--record``, and wrote ``runs/signoff.csv`` again. Both
gave the same figures to the last digit. Run 10's only failure was the record
check, because the outline had moved the area and wire figures away from those
of run 07.

.. code-block:: text

   eco: setup slack 34.8 ps at SS, hold slack 4.5 ps at FF before the ECO
   eco: nothing to mend
   SIGNOFF PASS discriminator: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   own-checks: 5 passed, 0 failed
   TWELVE SLOTS PASS
   views: 0 faults

The lock check is not applicable in the clean checkout, which has no locked
folder beside it. It passed in run 10.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07, first outline
     - Run 11, second outline
   * - Bounding box
     - 32,995 um2
     - 29,488 um2
   * - Starting utilization
     - 46.4%
     - 54.0%
   * - Setup at SS, functional mode
     - +30.6 ps
     - +35.3 ps
   * - Hold at FF, shift mode (worst of all)
     - +3.9 ps
     - +3.6 ps
   * - Hold at FF, functional mode
     - 
     - +4.3 ps
   * - Hold at SS, functional and shift modes
     - +18.8 ps
     - +21.6 ps, +17.8 ps
   * - Standard-cell area
     - 4,407 um2
     - 4,417 um2
   * - Wire length
     - 309,857 um
     - 297,319 um
   * - SLVT share
     - 4.0%
     - 2.6% of 26,464 instances
   * - File fence
     - 6.3%
     - 8.0% of 12,476 um2 of rows
   * - Static IR drop, VDD and VSS
     - 0.77%
     - 0.71%, 0.63%
   * - Power at the workload (estimate)
     - 51.7 mW
     - 51.8 mW, 38.3 mW in the SRAMs
   * - Port-register clock spread, clk at SS
     -
     - 9.5 ps of the 50 ps allowed

The worst hold paths start at ports: ``scan_in[7]`` into the ring agent's
chain in shift mode (+3.6 ps at FF) and ``ring_in[12]`` into the ring
register (+4.3 ps at FF). Both are short input paths whose hold the ECO
target of 3 ps leaves as they are. The hold margin is 0.3 ps less than on the
first outline. Setup gained 4.7 ps, and the worst path is a MAC lane's
two-stage multiplier.

.. code-block:: text

   slack setup/func/SS 0.035288 ns, gen_lane[1].u_mac_lane.input_sample[11]$_DFF_P_/QN to gen_lane[1].u_mac_lane.high_product[18]$_DFF_P_/D
   slack hold/func/FF 0.004265 ns, ring_in[12] to u_ring_agent.data_group[6].data_word[12]$_DFF_P_/D
   slack hold/shift/FF 0.00358 ns, scan_in[7] to u_ring_agent.data_group[8].data_word[5]$_DFF_P_/SI
   ir drop/VDD 0.71314 % (at most 3), 4.99 mV at u_weight_memory.gen_lane[0].u_narrow.u_macro (8.9, 65.616)

The worst drop sits at lane A's 256x64 at the foot of the west arm, well
inside the block's own share of 1.5%.

Not run or not judged
---------------------

The deck ran on 65 of the die's 324 windows, and 58,111 markers in 16 rules
that stock blocks also break were not judged, as for every block on this kit.
The SRAMs are black boxes in DRC and LVS. The equivalence of the routed
netlist is proved with ``scan_en`` at 0, and 886 of 17,587 compare points
rest on 20,000 random cycles rather than a proof. The ring agent's
``reset_history[1]`` stuck at 1 survives the mutants, as before. It abandons a
request one ring cycle earlier, and at the specified clocks the last
acknowledge reaches the ring side at least 7 ns before that, so no outcome
changes. A sweep of 13,100 points over ring phases, release shifts and reset
offsets gave identical outcomes for the design and the mutant, and the
outcomes part only with ``clk`` below about 300 MHz, which the specification
does not allow.
