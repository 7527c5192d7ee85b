Hold ECO at 8 ps
================

Run 11 signed off the second outline with 3.6 ps of hold at FF, on
``scan_in[7]`` into the ring agent's scan chain, 0.3 ps less than the first
outline. The ECO on the routed layout mended only ends under 3 ps, so it left
that path as it was. Its target is now 8 ps, and run 13 rebuilt the block from
a clean checkout of ``962c50a`` with an empty build folder and ran
``make signoff`` with ``--record``.

.. code-block:: text

   eco: setup slack 34.8 ps at SS, hold slack 4.5 ps at FF before the ECO
       0 |       0 |       0 |            0 |    +0.0% |   4.502 |   0.000 | u_ring_agent.data_group\[8\].data_word\[5\]$_DFF_P_/SI
   final |       1 |       4 |            0 |    +0.0% |   8.261 |   0.000 | u_matrix_memory.fetch_index\[3\]$_DFF_P_/SI
   eco: 10 nets touched
   SIGNOFF PASS discriminator: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   own-checks: 5 passed, 0 failed
   TWELVE SLOTS PASS
   views: 0 faults

Four hold buffers and one resized cell cost 0.2 um2, and 10 nets were routed
again with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 13
   * - Hold at FF, worst of both modes
     - +3.6 ps
     - +8.2 ps
   * - Hold at SS, worst of both modes
     - +17.8 ps
     - +26.1 ps
   * - Setup at SS
     - +35.3 ps
     - +35.3 ps
   * - Standard-cell area
     - 4,417.3 um2
     - 4,417.5 um2
   * - Power at the workload (estimate)
     - 51.83 mW
     - 51.83 mW

The worst hold end is now ``u_matrix_memory.fetch_index[3]`` at FF. IR drop,
DRC, LVS, coverage and mutants are as in run 11.

Run 14 is the release run of the sign-off command on this layout, from the
same checkout at ``4e6881c`` after the run records and pictures were
committed, so no stage was redone. Nothing was in ``signoff/pending``::

   signoff run signoff/discriminator.toml --release -j 8 --out build/discriminator/signoff/release

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS discriminator: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a checkout with no locked folder
beside it. In the working checkout ``signoff run signoff/discriminator.toml
--only lock`` passed at the same commit.
