Release 2.1, clean rebuild and release run
==========================================

Run 33: a fresh clone of ``5f3d7a4`` with ``build/`` linked to an empty folder,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` with an empty home, 116
minutes. Every level gave SIGNOFF PASS, and the record check wrote the rows of
``runs/signoff.csv``: those of 1.0, 1.1 and 2.0 came out unchanged, and the
spare base's and 2.1's were added (commit ``19ed5a5``).

.. code-block:: text

   SIGNOFF PASS discriminator: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS discriminator_1_1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS discriminator_1250mhz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS discriminator_1250mhz_spares: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   digest: the base matches the signed-off one
   eco: 75 spare gates used, list in runs/discriminator_2_1_eco_changes.txt
   SIGNOFF PASS discriminator_2_1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   own-checks: 5 passed, 0 failed
   views-same: PASS, size 171.45 x 171.99 um, 392 pins with the same shapes, the same die area and 392 pin places

The lock check is not applicable in a clone, which has no lock to compare
with; in the working checkout ``signoff lock`` passes. Own checks (scan shift
through every chain with the spare and mask flip-flops, four-state run with
the mask watched, SLVT share, file fence and all ten ports at 0.8 ns,
port-clock spread), the floorplan check, the twelve slots at 0.8 ns and its
failing case, the four-state and digest failing cases, and the views and
views-same check with its failing case passed on each level.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 2.0
     - Spare base
     - 2.1
     - Limit
   * - Setup at SS, functional (ps)
     - +25.8
     - +20.2
     - +19.5
     - 0
   * - Hold at FF (ps)
     - +8.1
     - +6.7
     - +6.7
     - 0
   * - IR drop VDD, VSS
     - 0.92%, 0.78%
     - 0.89%, 0.79%
     - 0.89%, 0.79%
     - 3%
   * - Placed instances
     - 28,525
     - 29,516
     - 29,516
     -
   * - Power at the workload (estimate)
     - 65.6 mW
     - 65.9 mW
     - 65.9 mW
     -
   * - Nets rerouted, cells changed
     -
     -
     - 130, none
     - 130

Run 34: ``signoff run signoff/discriminator_2_1.toml --release`` on run 33's
layout from the working checkout at ``829569c``, lock and record included:

.. code-block:: text

   SIGNOFF PASS discriminator_2_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
