Assertion guard and the row's supply pins
=========================================

Run 37 has three parts in one fresh clone with ``build/`` linked to an empty
folder and an empty home. The machine had been replaced since run 36, so no
earlier build was left.

1. ``make signoff THREADS=8`` on ``b9fc4ac``, release 2.2's last commit,
   rebuilt the five block levels: SIGNOFF PASS for 1.0, 1.1, 2.0, the spare
   base and 2.1, each with its record check met, so their figures are those of
   ``runs/signoff.csv``. Own checks, the floorplan check, the twelve slots, the
   views checks and the base digest passed on every level. The run was stopped
   once the row's layout was written.
2. The clone moved to ``faa5c70``. ``make`` redid the patched copies and the
   five syntheses and no layout stage of any block level, then laid out the row
   again from its grid stage.
3. Both row levels were signed off on that layout (``-j 3`` each, side by
   side, without ``--record``), and the row's own checks followed.

Guard on the assertions
-----------------------

Every concurrent assertion of the slices' RTL (20 in ``rtl/`` and
``flags_of_own_stride`` in 1.1's patch) now has a guard term in its disable
condition. The first form was a one-bit ``reset_seen`` set by the first low
reset, as 2.1 gave ``lanes_in_step``. From random starts of the row bench it
still failed on the first clock edge (seeds 1 to 3 at both levels, on
``lanes_in_step`` and ``write_back_after_reads``): the two plain flip-flops
behind each reset synchronizer can start with the reset low for one edge
before the reset has acted, and the simulator judges the disable term with the
values after that edge. The guard is now a six-bit history that opens five
edges after the reset was first seen low, past the synchronizers' depth and
the four cycles that ``score_lane_latency`` looks back.

Only assertions read the guard registers, so synthesis drops them. The five
netlists from ``b9fc4ac`` and from the guarded RTL are byte-identical:

.. code-block:: text

   6ac9f7eb8c7546b436968084cb227c08ac959da6aec93049f0514e763eed8c48  discriminator (1.0)
   62ad4fc8c49f83bf2f7457ada8442983c5b4ee29520a5498f34eb04dceea2fe4  discriminator_1_1
   99b4ffe05d9d43a1152f54465936c9e1c4f7d1a0fb00bc51443a40b4ba6635ff  discriminator_1250mhz (2.0)
   99b4ffe05d9d43a1152f54465936c9e1c4f7d1a0fb00bc51443a40b4ba6635ff  discriminator_1250mhz_spares
   8b3315f74fa736b4d9600c56a3e56aa5e4bebf61ba35f9a58eb1309ce3cb9986  discriminator_2_1

In part 2 the content stamps of every floorplan, placement, tree, routing,
ECO and GDS stage of the block levels stayed as they were, and the spare
base's digest matched (``digest: the base matches the signed-off one``).

.. code-block:: text

   stamp: inputs of synth changed
   synthesis: discriminator into build/discriminator/1_synth
   stamp: inputs of eco_synth changed
   synthesis: discriminator into build/discriminator_1_1/1_synth
   stamp: inputs of grade_copy changed
   ...
   synthesis: discriminator into build/discriminator_2_1/1_synth

``make assertion-cases`` plants, after the reset, the error that each rule
states (for example a score lane's valid one cycle late, two memories' write
done in one cycle, a request word changed while the request is high), runs one
run of the locked bench and needs the run to fail naming that rule. All 21 were
caught in 25 s. With the guard held closed in a copy, every case came out
missed, so the target fails on a guard that disables its rule.
``make row-random-start-case`` runs the row bench from random register starts
of the slices (seeds 1, 2, 3 and all ones) at both levels, which must pass,
and from seed 1 with a copy whose guard terms are removed, which must fail:

.. code-block:: text

   row-random-start: 1.1 unguarded from seed 1 failed as it must in 0m00s, slice 1 score_sequencer.flags_of_own_stride at 0.5 ns
   row-random-start: 2.1 unguarded from seed 1 failed as it must in 0m00s, slice 1 score_sequencer.flags_of_own_stride at 0.4 ns
   row-random-start: 1.1 guarded from seed 1 passed in 3m28s
   row-random-start: 2.1 guarded from seed 2 passed in 4m21s
   row-random-start-case: PASS, all 10 runs as expected

1.0's function run on the guarded RTL caught 29 of 30 mutants and 20 of 20
control mutants, as before; 1.1's, 2.0's and 2.1's function runs with the
first form of the guard also passed. Line coverage counts the guard's lines
(1.0: 608 of 608 lines, 578 before; 238 of 239 branches, as before).

Supply pins
-----------

The grid stage now removes the supply pin shapes that the grid makes where the
margin's rails and straps reach the die edge, and stops if any supply shape
other than the 192 M9 pins remains:

.. code-block:: text

   pdn: 280 pin shapes of the grid removed, on M1 M2 M6 M8 M9
   pdn: 192 supply pins on M9, each over a slice strap

The floorplan check also counts one supply pin over each upright M9 strap of
every slice. On 2.2's row layout it fails as it must:

.. code-block:: text

   check: FAIL supply pins on M9: supply pins on M1 M2 M6 M8 M9
   check: FAIL one supply pin over each slice strap: 472 supply pin shapes for 192 slice straps, 0 straps without a pin

On the new layout (part 3) the floorplan check passes both items
(``192 supply pin shapes for 192 slice straps``), and the row's DEF is the same,
byte for byte, as the one that run 38 later built at eight threads.

Row sign-off on that layout
---------------------------

.. code-block:: text

   SIGNOFF FAIL feedline_row (not signed off): 27 passed; failed: levels; open: parasitics, electrical; not applicable: lock, frozen, antenna, rebuilt
   SIGNOFF FAIL feedline_row_1250mhz (not signed off): 27 passed; failed: levels; open: parasitics, electrical; not applicable: lock, frozen, antenna, rebuilt
   PASS  gatesim      2 of 2 items passed
           synth/test=workload pass passes from seed1, seed2, seed3, ones
           final/test=workload pass passes from seed1, seed2, seed3, ones
   FAIL  levels       0 of 1 items passed
           fail discriminator: build/discriminator_1_1/signoff/full/report.json says PASS, but changed since:
           build/discriminator_1_1/copy/rtl/write_back.sv, ...

``gatesim`` now passes at both levels from every start. ``levels`` fails here
only because the slices' sign-off reports in this clone were made from the
RTL before the guard, and the check sees the copies changed since; run 38
signs the slices off from the guarded RTL. ``parasitics`` (items SS, TT, FF)
and ``electrical:port_buffers`` are open on the 'tool:' rows, and ``record``
passed 22 of 22 against run 36's rows: setup +132.6 ps (1.1) and +23.0 ps (2.1)
at SS, hold +4.9 and +3.0 ps at FF, power 623.2 and 792.1 mW, wire length
68,681 um, all as in run 36. The drop moved by a hundredth of a percent,
0.140% (0.98 mV, VSS) and 0.175% (1.23 mV), now fed at the 192 M9 pins alone.
DRC took 100 minutes of each run at three threads, beside run 38.
