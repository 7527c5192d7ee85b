Release 1.1 ECO
===============

Release 1.1 adds the saturation erasure as an ECO on the routed 1.0 layout
(``build/discriminator/7_eco.odb``). Run 15 rebuilt 1.0 from ``8bb42b9`` with an
empty build folder to give the ECO its start, and ``make signoff`` gave 1.0's
SIGNOFF PASS with its recorded figures again, the record check included.

The patched bench fails on the 1.0 RTL
--------------------------------------

Run 16 ran the patched bench against the unpatched 1.0 RTL, with
``tools/bench.tcl`` and a design description whose sources are ``rtl/`` and
whose bench is the patched copy. The saturation run fails with one mismatch for
each erased tone and nothing else, and the eight other runs pass:

.. code-block:: text

   MISMATCH at 88687.0 ns (cycle 88687): stride 8 (index 4) tone 0: dut decision 0 confidence 209, model decision 0 confidence 0
   MISMATCH at 88687.0 ns (cycle 88687): stride 8 (index 4) tone 1: dut decision 1 confidence 44, model decision 1 confidence 0
   run saturation: 374 decision words checked, 849 erased tones in them (849 with a nonzero confidence before erasure), 849 errors
   BENCH FAIL

On the patched RTL all nine runs pass, and the saturation run checks the same
374 words with 0 errors in 1.2 s of wall time. Lines are 100% and branches
99.6% covered, as in 1.0, with the same branch of the score sequencer left out.
The default draw of mutants caught 29 of 30 and 20 of 20 in the control logic,
with the ring agent's known survivor. Only one drawn mutant fell in the new
logic, so six more draws (seeds 1 to 6) were run on it. All 18 new-logic
mutants in them were caught or proved equivalent. Two survivors of those draws
in 1.0 logic got better tests: the write-back's idle signal without its issue
and fetch terms (now caught by the WRITE_ENTRY sweep) and entry 7's W1 address
decode (now caught by the write of all 16 entries).

Two mutants of those extra draws still survive, W0's write enable stuck at 1 in
the address decode of entries 8 and 9. The write-back's held address names
entry 8 or 9 only in a cycle with a valid W0, so they are taken to be
equivalent, by reasoning and not by proof. A core reset's clear of the flags
cannot be seen at any port, because the block is between windows after the
reset and the next window's first stride clears each flag before any tone
reads it.

Placing and timing the new cells
--------------------------------

The synthesized 1.1 netlist has 29 registers that 1.0 lacks (16 flags, the
erasure bit in lane A's four tag stages, the decide unit's tag bit and eight
slot bits) and 64 registers whose input reads one of them, the confidence bits
of ``dec_data``. Their cones hold 250 gates, the carry chain of the clip
included. Five ECO runs on the same start decided the stage's method.
Attempts 1 and 2 are run 17, timed by the layout program on global-route
estimates and its own extraction:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Attempt
     - Method
     - Outcome
   * - 1
     - Each new cell at the mean of every placed cell that it connects to,
       timing on global-route estimates
     - All 29 flops landed at the scan-enable port's buffer at (87, 7) um,
       since the scan enable was their only placed neighbour, and all were
       stitched ahead of one flop. Hold repair added 69 buffers.
   * - 2
     - Each new register beside its sibling on the same clock net, cone cells
       at the mean of their neighbours, clock, scan and port nets left out
     - Every flop within 1.5 um of the chained flop ahead of it, the flags
       inside the file's fence. Hold repair still added 61 buffers, on 1.0
       ends such as ``u_stream_input.transport_data[84]/SI`` that sign-off had
       passed, because global-route estimates read less hold than sign-off's
       parasitics.
   * - 3
     - As 2, with every 1.0 net timed on the start's sign-off parasitics and
       every 1.0 cell held from repair
     - +34.8 ps of setup and +8.3 ps of hold after the edits, so repair added
       nothing. Sign-off (run 18) failed parasitics, power and IR, because
       the new registers' names held bare brackets where 1.0's hold escaped
       ones, and the parasitics no longer matched the netlist.
   * - 4
     - As 3, with 1.0's escaped names
     - Sign-off (run 19) failed only the slew at 29 pins, the new flops' scan
       enables, at 0.54 ns against 0.32. They hung on the scan-enable port's
       net across the die, whose 1.0 parasitics miss the new branches, so
       repair saw no miss.
   * - 5
     - As 4, each new flop on its sibling's branch of the scan enable
     - Run 20

Attempt 5 is the stage as committed. Its log:

.. code-block:: text

   eco: 270742 cells at the start, 240706 of them fill
   eco: 29 registers and 250 cone cells added, 64 registers moved onto new cones, 64 unread cells removed
   eco: u_accumulator_file.gen_entry[8].flag$_SDFFE_PP0P_ stitched ahead of u_accumulator_file.gen_entry\[0\].value\[19\]$_SDFF_PP0_, 0.5 um away
   eco: 479 nets to route
   eco: setup slack 34.8 ps at SS, hold slack 8.3 ps at FF after the edits
   eco: 0 nets to route
   eco: 239549 of 240706 fill cells put back
   eco: 545 cells added, 1221 removed, 0 resized, 0 moved, 29 registers on the clock tree

The 545 cells added and 1,221 removed include the fill that the new cells
displaced. Sign-off counts no fill, and reads 279 cells added (29 flops and
250 gates, no repair buffer), 64 removed, none resized or moved, and 631 nets
routed again. The detailed route ended with no violation. The 16 flags and
their gates sit inside the accumulator file's fence, which still holds every
file cell and no other. ``discriminator_1_1_placed.png`` shows the new cells
as placed before routing: the flags and the clip's carry chain along the
fence's east side, the erasure bits beside the decide unit's slots at the west
edge, and the lane A tag bits in the scoring lanes.

Sign-off of 1.1
---------------

Run 20 signed off attempt 5's layout with every check but the record, which
had no 1.1 rows yet. The frozen check passed with its 93 exceptions (64
removed gates and 29 registers on existing clock nets), and the goals on the
ECO's size were met. Equivalence proved the layout equal to the 1.1 netlist,
and the RTL check compared it with the patched RTL.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 100 s
           note: placement: frozen.except allows 64 changes
           note: clock_tree: frozen.except allows 29 changes
   PASS  equiv        6 of 6 items passed, 573 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF FAIL discriminator_1_1 (not signed off): 29 passed; failed: record

The worst hold end is now the scan input of the decide unit's new tag bit,
``u_decide.done_erased``, from ``u_score_lane_b.score[1]``, at +8.1 ps at FF.
The write-back's W0 port lost 9.8 ps of setup to the clip's cone on its
inputs, and keeps 115.0 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 15)
     - 1.1 (run 20)
   * - Setup at SS, functional mode
     - +35.3 ps
     - +35.3 ps
   * - Hold at FF, worst of both modes
     - +8.2 ps
     - +8.1 ps
   * - W0 setup at SS (file report)
     - +124.8 ps
     - +115.0 ps
   * - IR drop, VDD
     - 0.713%
     - 0.713%
   * - Power at the workload (estimate)
     - 51.83 mW
     - 51.86 mW
   * - Synthesized cells, buffers and ties aside
     - 24,048
     - 24,378
   * - Placed cells
     - 26,468
     - 26,683
   * - Registers
     - 5,597
     - 5,626
   * - Standard-cell area
     - 4,417.5 um2
     - 4,444.9 um2
   * - Scan chains 0 to 3, flops
     - 762, 763, 763, 762
     - 770, 772, 769, 768

The own checks, the floorplan and scan check, the twelve slots, the view check
and the comparison with 1.0's abstract and outline passed on the same layout
and RTL.

Clean rebuild and release
-------------------------

Run 21 rebuilt both releases from a clean checkout of ``7b28511`` with an
empty build folder and ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads.
1.0 came out with its figures of run 13, and the ECO repeated attempt 5 exactly:
the same 279 cells added and 64 removed, and an except list that matched the
committed one.

.. code-block:: text

   SIGNOFF PASS discriminator: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   eco: 545 cells added, 1221 removed, 0 resized, 0 moved, 29 registers on the clock tree
   frozen-except: PASS, 93 names in signoff/discriminator_1_1.toml match build/discriminator_1_1/reports/8_eco_changes.txt
   SIGNOFF PASS discriminator_1_1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   own-checks: 5 passed, 0 failed
   TWELVE SLOTS PASS
   eco-assertion-case: flags_of_own_stride caught the late flags
   views-same: PASS, size 171.45 x 171.99 um, 392 pins with the same shapes, the same die area and 392 pin places
   views-same: the moved clk pin was caught

The lock check had nothing to compare in the clean checkout, which stands
outside the project's working folder, and passes there. The record check was
not compared, since the run wrote the figures. Both releases' rows are now in
``signoff.csv``.

The view sessions time themselves on both extractions. On each release the SS
view reads +24.4 ps of setup on its own extraction and +34.8 ps on the
sign-off's parasitics, and the FF view +7.0 ps of hold on its own and +7.2 ps
on the sign-off's, against the sign-off's +35.3 ps and +8.2 ps (1.0) or
+8.1 ps (1.1).

Run 22 is the release run of the sign-off command on the 1.1 layout, from the
same checkout at ``a002226`` after the record rows were committed, so no stage
was redone. Nothing was in ``signoff/pending``::

   signoff run signoff/discriminator_1_1.toml --release -j 8 --out build/discriminator_1_1/signoff/release

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 106 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS discriminator_1_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
