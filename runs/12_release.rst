Release 1.0
===========

The release run of the sign-off command read the layout of run 11, the clean
rebuild of ``0796ac0``, from a checkout of ``92ea4c6``, which differs from it
only in documents and run records, so no stage was redone. Nothing was open in
``signoff/pending``. The command was::

   signoff run signoff/discriminator.toml --release -j 8 --out build/discriminator/signoff/release

.. code-block:: text

   PASS  size         2 of 2 items passed, 22 s
           note: the design has 24048 of the 53000 cells planned
   PASS  slack        33 of 33 items passed, 88 s
   PASS  ir           2 of 2 items passed, 555 s
   PASS  drc          3 of 3 items passed, 585 s
   PASS  mutants      2 of 2 items passed, 598 s
           note: survivor 3 (all): rtl/ring_agent.sv:264: u_ring_agent.reset_history[1] stuck at 1 (Yosys's $dff, pin Q, bit 1 of 2)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS discriminator: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a checkout with no locked folder
beside it. In the working checkout, ``signoff run signoff/discriminator.toml
--only lock`` passed (2 of 2 items) at the same commit. The figures equal
those of run 11 (``runs/signoff.csv``). The own checks, the twelve-slot check
and the view check of run 11 ran on this same layout and passed. What the
sign-off does not judge is listed in run 10's record.
