Runs
====

Each row is one run that decided something. Setup is at SS and hold at FF, in
ps. Runs 01 to 03 give the flow's own timer, and runs 04 to 07 the sign-off
command's, on extracted parasitics. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 01
     - ``dceefee``
     - synthesis
     - +4 (estimate)
     - 0
     -
     -
     -
     - 3,707
     - ``01_trial_synthesis.rst``
   * - 02
     - ``dceefee``
     - detailed placement
     - +33.8
     - 0
     -
     - 0.0995 (placement)
     -
     - 4,294
     - ``02_first_placement.rst``
   * - 03
     - ``e8b547a``
     - GDS
     - +23.9
     - 0
     - +4.6
     - 0
     - 0 (router)
     - 4,416
     - ``03_clock_tree_and_routing.rst``
   * - 04
     - ``b7dae2e``
     - full sign-off
     - +30.6
     - 0
     - -0.58
     - 0
     - 0
     - 4,407
     - ``04_first_signoff.rst``
   * - 05
     - ``3a5e19a``
     - ECO, full sign-off
     - +30.6
     - 0
     - +3.9
     - 0
     - 0
     - 4,407
     - ``04_first_signoff.rst``
   * - 06
     - ``89a9f27``
     - full sign-off, PASS
     - +30.6
     - 0
     - +3.9
     - 0
     - 0
     - 4,407
     - ``05_signoff_pass.rst``
   * - 07
     - ``1e05701``
     - clean rebuild at RTL freeze, PASS
     - +30.6
     - 0
     - +3.9
     - 0
     - 0
     - 4,407
     - ``05_signoff_pass.rst``
   * - 08
     - ``86ec17d``
     - full sign-off, PASS, record check met
     - +30.6
     - 0
     - +3.9
     - 0
     - 0
     - 4,407
     - ``05_signoff_pass.rst``

   * - 09
     - ``edb0821``
     - seven global routes of the second outline
     - +17.4
     - 0
     - +3.4
     - 2 (attempt 7)
     -
     - 4,366 (placed)
     - ``09_second_outline.rst``
   * - 10
     - ``edb0821``
     - full sign-off of the second outline, record check failed
     - +35.3
     - 0
     - +3.6
     - 2
     - 0
     - 4,417
     - ``10_second_outline_signoff.rst``
   * - 11
     - ``0796ac0``
     - clean rebuild, PASS, ``--record``
     - +35.3
     - 0
     - +3.6
     - 2
     - 0
     - 4,417
     - ``10_second_outline_signoff.rst``

   * - 12
     - ``92ea4c6``
     - release run on run 11's layout, PASS
     - +35.3
     - 0
     - +3.6
     - 2
     - 0
     - 4,417
     - ``12_release.rst``

   * - 13
     - ``962c50a``
     - clean rebuild with the 8-ps hold ECO, PASS, ``--record``
     - +35.3
     - 0
     - +8.2
     - 2
     - 0
     - 4,418
     - ``13_hold_eco.rst``
   * - 14
     - ``4e6881c``
     - release run on run 13's layout, PASS
     - +35.3
     - 0
     - +8.2
     - 2
     - 0
     - 4,418
     - ``13_hold_eco.rst``

   * - 15
     - ``8bb42b9``
     - 1.0 clean rebuild as the ECO's start, PASS
     - +35.3
     - 0
     - +8.2
     - 2
     - 0
     - 4,418
     - ``15_saturation_eco.rst``
   * - 16
     - ``9831177``
     - 1.1 bench on the 1.0 RTL, saturation run failed as it should
     -
     -
     -
     -
     -
     -
     - ``15_saturation_eco.rst``
   * - 17
     - ``8bb42b9`` and patches
     - 1.1 ECO attempts 1 and 2, routed
     - +24.4 (flow)
     - 0
     - +8.9 (flow)
     - 0
     - 0 (router)
     -
     - ``15_saturation_eco.rst``
   * - 18
     - ``8bb42b9`` and patches
     - 1.1 ECO attempt 3, sign-off, parasitics, power and IR failed
     - +35.3
     - 0
     - +8.1
     - 0
     - 0
     - 4,445
     - ``15_saturation_eco.rst``
   * - 19
     - ``8bb42b9`` and patches
     - 1.1 ECO attempt 4, sign-off stopped after the slew failure
     - met
     - 0
     - met
     - 0
     -
     -
     - ``15_saturation_eco.rst``
   * - 20
     - ``158408a``
     - 1.1 ECO attempt 5, sign-off, all but the record passed
     - +35.3
     - 0
     - +8.1
     - 0
     - 0
     - 4,445
     - ``15_saturation_eco.rst``
   * - 21
     - ``7b28511``
     - clean rebuild of 1.0 and 1.1, both PASS, ``--record``
     - +35.3
     - 0
     - +8.1
     - 0
     - 0
     - 4,445
     - ``15_saturation_eco.rst``
   * - 22
     - ``a002226``
     - 1.1 release run on run 21's layout, PASS
     - +35.3
     - 0
     - +8.1
     - 0
     - 0
     - 4,445
     - ``15_saturation_eco.rst``
   * - 23
     - ``7478c33``
     - 1.25 GHz grade: trial synthesis, placement and tree at 0.8 ns
     - +14.2
     - 0
     - +10.0
     -
     -
     - 4,273 (after scan)
     - ``23_grade_1250mhz.rst``
   * - 24
     - ``7478c33``
     - 1.25 GHz grade: three global-route attempts, detailed routing
     - +21.8
     - 0
     - +5.8
     - 12 (attempt 3)
     - 0 (router)
     -
     - ``23_grade_1250mhz.rst``
   * - 25
     - ``7478c33``
     - 1.25 GHz grade: ECO and full sign-off, record check failed (no row)
     - +25.8
     - 0
     - +8.1
     - 12
     - 0
     - 4,623
     - ``23_grade_1250mhz.rst``
   * - 26
     - ``7478c33``
     - 1.25 GHz grade: locked bench, coverage and mutants at 0.8 ns
     -
     -
     -
     -
     -
     -
     - ``23_grade_1250mhz.rst``
   * - 27
     - ``aea514b``
     - 1.25 GHz grade: its own bench, the hold-off case on 1.1's RTL
     -
     -
     -
     -
     -
     -
     - ``23_grade_1250mhz.rst``
   * - 28
     - ``c3f8d50``
     - clean rebuild of 1.0, 1.1 and 2.0, all three PASS, ``--record``
     - +25.8
     - 0
     - +8.1
     - 12
     - 0
     - 4,623
     - ``23_grade_1250mhz.rst``
   * - 29
     - ``e48d92e``
     - 2.0 release run on run 28's layout, PASS
     - +25.8
     - 0
     - +8.1
     - 12
     - 0
     - 4,623
     - ``23_grade_1250mhz.rst``
   * - 30
     - ``44ca58d``
     - spare base, three cluster placements, the last signed off but for the record
     - +20.2
     - 0
     - +6.7
     - 19
     - 0
     - 4,725
     - ``30_spare_base.rst``
   * - 31
     - ``44ca58d``
     - 2.1 ECO, five tries, the last signed off but for the record
     - +19.5
     - 0
     - +6.7
     - 0 (ECO nets)
     - 0
     - 4,725
     - ``31_tone_mask_eco.rst``
   * - 32
     - ``ed27be0``
     - 2.1 function: locked bench and mask testbench, mutants, coverage
     -
     -
     -
     -
     -
     -
     - ``32_tone_mask_bench.rst``
   * - 33
     - ``5f3d7a4``
     - clean rebuild of 1.0, 1.1, 2.0, spare base and 2.1, all PASS, ``--record``
     - +19.5 (2.1)
     - 0
     - +6.7
     - 0 (ECO nets)
     - 0
     - 4,725
     - ``33_release_2_1.rst``
   * - 34
     - ``829569c``
     - 2.1 release run on run 33's layout, PASS, 30 passed, nothing pending
     - +19.5
     - 0
     - +6.7
     - 0 (ECO nets)
     - 0
     - 4,725
     - ``33_release_2_1.rst``
   * - 35
     - ``cfd163c``
     - feedline row, layout tries and sign-off by parts, 2.1 level
     - +23.0
     - 0
     - +2.8
     - 0
     - 0
     - 175
     - ``35_feedline_row_layout.rst``
   * - 36
     - ``21621f1``
     - clean rebuild of the block levels (PASS) and both row levels (FAIL on gatesim)
     - +23.0
     - 0
     - +3.0
     - 0
     - 0
     - 176
     - ``36_release_2_2.rst``
   * - 37
     - ``b9fc4ac``, ``faa5c70``
     - rebuild of 2.2, the assertions' guard with no netlist changed, the row's supply pins, both row levels signed off on it (FAIL on levels alone, the slices' reports being older than the guard; open on the 'tool:' rows)
     - +23.0
     - 0
     - +3.0
     - 0
     - 0
     - 176
     - ``37_assertion_guard.rst``
   * - 38
     - ``3eb7519``, ``faa5c70``
     - release 2.2.1: clean ``make signoff`` of the five block levels (PASS) and both row levels, release runs, CI
     - +23.0
     - 0
     - +3.0
     - 0
     - 0
     - 176
     - ``38_release_2_2_1.rst``
   * - 39
     - ``faa5c70``
     - power check of 1.1 alone on run 38's layout: the breakdown by unit and cell function
     -
     -
     -
     -
     -
     -
     - ``39_power_baseline.rst``
   * - 40
     - ``a21a32a``
     - release 1.2: first layout and sign-off (12.78 mW in the cells, goal 12.2 missed), eleven layout tries, a second set of gates not kept
     - +40.0
     - 0
     - +4.1
     - 5
     - 0
     - 4,313
     - ``40_power_tries.rst``
   * - 41
     - ``1554506``
     - release 1.2: clean side-by-side ``make signoff`` (five block levels PASS, 1.2 and rows OPEN), 1.2's release run, CI
     - +40.0
     - 0
     - +4.1
     - 5
     - 0
     - 4,313
     - ``41_release_1_2.rst``
   * - 42
     - run 41's build; ``4138801``
     - release 1.2.1: readout-like power study of 1.1 and 1.2 on run 41's layouts, mutant proofs and testbenches, review draws, four-state macro writes, CI in four branches; no ``make signoff``
     -
     -
     -
     -
     -
     -
     - ``42_release_1_2_1.rst``
   * - 43
     - ``f7189e5``; 1.1 and the row at 1.1 again at ``17cc3fb``
     - clean ``make signoff`` with the views on the sign-off's parasitics and the IR drop at 1.5%: 1.0, 2.0, spare base, 2.1 PASS, 1.2 OPEN, 1.1 FAIL (equivalence undecided at the default time-out), then 1.1 PASS with four times the time-out; row at 2.1 OPEN on the 'tool:' rows, row at 1.1 FAIL for want of 1.1's report, its power and IR passing when run again (stopped in its DRC)
     - +35.3
     - 0
     - +8.1
     -
     - 0
     -
     - ``43_views_ir_share.rst``
   * - 44
     - ``9af5d20``
     - clean ``make signoff`` of the final tree: 1.0, 1.1, 2.0, spare base, 2.1 PASS, 1.2 OPEN on its power goal, both row levels OPEN on the 'tool:' rows only, every level's and the row's own checks passed; the spare base's detailed route not repeated exactly; CI 45 of 45 beside it
     - +35.3
     - 0
     - +8.1
     -
     - 0
     -
     - ``44_final_signoff.rst``

The RTL is frozen at ``c64391c``. The first outline was frozen at ``1e05701``
and replaced by the second, smaller one at ``edb0821``, which never grows. Later RTL
changes need a reason from a report, a review or a failing test. Release 1.1 changes
the RTL only through the patch in ``eco/``, applied to a copy, release 2.0
only through ``grade/rtl.patch``, applied after it to a copy of its own, and
release 2.1 only through ``mask/rtl.patch``, applied after both. Release 2.2.1 changes the RTL and the three patches only in the
assertions' guard, which synthesis drops, so no netlist changes (run 37).
Release 1.2 changes the RTL only through ``power/rtl.patch``, applied after
``eco/rtl.patch`` to a copy of its own.

``signoff.csv`` holds the main figures of the releases, as the sign-off
command's ``--record`` wrote them, under the names ``discriminator`` (1.0, the
same figures as run 13), ``discriminator_1_1`` (1.1, run 21),
``discriminator_1250mhz`` (2.0, run 28), ``discriminator_1250mhz_spares`` (the
spare base) and ``discriminator_2_1`` (2.1), both from run 33, and
``feedline_row`` and ``feedline_row_1250mhz`` (the row, run 38), and
``discriminator_1_2`` (1.2, run 41). Release 1.2.1 made no ``--record`` run,
and run 43's ``--record`` runs wrote every block level's rows unchanged and the row's anew, since its layout is made from 2.1's views (``feedline_row`` without ``power_mw``, whose check failed). Each
configuration's record check reads its own rows. ``discriminator_placed.png``
and ``discriminator_routed.png`` show the 1.0 layout as placed and after the
timing ECO (run 13). ``discriminator_1_1_placed.png`` marks the cells of the
1.1 ECO as placed before routing, and ``discriminator_1_1_routed.png`` shows the
routed 1.1 layout (run 21). ``discriminator_1250mhz_placed.png`` and
``discriminator_1250mhz_routed.png`` show the 1.25 GHz grade's layout as placed
and after its ECO (run 25). ``discriminator_1250mhz_spares_placed.png`` marks
the spare cells of the placed base, and ``discriminator_2_1_routed.png`` the
ECO's spare gates and routed nets on 2.1's layout (runs 30 and 31). The
ECO's change list, ``discriminator_2_1_eco_changes.txt``, is written by the
ECO script. ``feedline_row_routed.png`` shows the routed row whole, and
``feedline_row_channel.png`` slice 2's channel with its decision wires, port
buffers and the hops in the margin beside it (run 44). ``discriminator_1_2_placed.png`` and
``discriminator_1_2_routed.png`` show release 1.2's layout as placed and after
its ECO (run 40).
