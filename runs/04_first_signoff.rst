First full sign-off
===================

The first full sign-off ran on the routed layout of commit ``b7dae2e``, built
in ``build/`` at 8 threads, with ``make signoff``. Every check ran. Most of
the failures were pending rows that no longer covered a failure, because the
rows had been written before the layout existed. The one real miss was hold:

.. code-block:: text

   OPEN  slack        31 of 33 items passed, 122 s
           fail hold/func/FF: -0.000349 ns (at least 0), ring_in[12] to u_ring_agent.data_group[5].data_word[12]$_DFF_P_/D; 1 of 11821 endpoints miss
           fail hold/shift/FF: -0.000582 ns (at least 0), ring_in[12] to u_ring_agent.data_group[5].data_word[12]$_DFF_P_/D; 1 of 11823 endpoints miss
   PASS  bench        13 of 13 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 150 s
   PASS  gatesim      18 of 18 items passed, 526 s
   PASS  mutants      2 of 2 items passed, 738 s

The flow's own timer had seen +4.6 ps of hold on this path. Sign-off's
extraction put a little more capacitance on the ring input's wire, and the
path from ``ring_in[12]`` to the ring agent's data word missed by 0.35 ps in
the functional mode and 0.58 ps in the shift mode.

The fix is the scripted ECO stage. ``make signoff`` now extracts the routed
layout with the sign-off command (``--only parasitics``), the ECO reads those
parasitics, mends hold to a 3 ps margin on the routed database and reroutes
the nets it touched, and sign-off then reads the ECO's layout. The ECO found
the same miss (-0.5 ps at FF), added hold buffers on 14 nets and closed with
+25.0 ps of setup at SS and +6.5 ps of hold at FF by the flow's timer, with
0 router violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO (run 04)
     - After the ECO (run 05)
   * - Setup slack at SS
     - +30.6 ps
     - +30.6 ps
   * - Hold slack at FF
     - -0.58 ps
     - +3.9 ps
   * - Router violations, DRC
     - 0, 0
     - 0, 0

Run 05 passed every check but two pending rows (``slack`` and ``record``),
which no longer covered a failure and were removed.
