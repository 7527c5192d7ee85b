Design review
=============

The block plan was reviewed before any design work. Each finding below is a
fault shown by a concrete case worked through the plan, and each was fixed in
the plan before the RTL was written. Rows O1 to B3 come from the first review,
rows S1 to S3 from a second reading of the plan, and rows F1 to F5 from the
review of the second outline, which stacks each lane's weight macros in one
column so that the L meets the starting utilization. Rows E1 to E4 come from
the review of release 1.1, the saturation erasure delivered as an ECO on the
routed 1.0 layout. Rows G1 to G5 come from the review of the 1.25 GHz grade
(release 2.0), which runs release 1.1's function with ``clk`` at 0.8 ns in a
layout of its own inside 1.0's outline. Rows M1 to M5 come from the review of
release 2.1, the tone mask delivered as a metal-only ECO on a spare-cell base
of the grade. Rows H1 to H5 come from the review of release 2.2, the feedline
row, a level above the block that holds its 12 slices; that review numbers them
S1 to S5, which rows S1 to S3 of the second reading already use here. Row H6
is not a review finding. The row's gate-level sign-off found it (run 35), and
it is listed here with its fix in release 2.2.1. Rows P1 to P4 come from the
review of release 1.2, the power recovery, which lays out 1.1's function again
for less power in the standard cells. A later change to the architecture is
reviewed in the same way and adds its rows here.

The review of the second outline worked pin rows against face lengths, track
counts through the SRAM channels and over the macros for the 288 bits of SRAM
data per cycle, the stream buses at the inner corner, and the hold-buffer room
at the SRAM inputs, and found no fault there. Its rows cover the power grid,
the sizes and one figure.

The review of the feedline row also worked the die area against 10-um
channels, the decision pins' 0.48-um step, the port counts (3,144 stream and
888 decision ports), the hop length of 58.51 um plus the channel and the
equality of 1.1's and 2.1's abstracts, and found no fault there. It did not
check the GDS merge and DRC of the comb outline, or the bench's time limit with
12 slices simulated as RTL.

Severity is high when the fault gives wrong decisions, loses or corrupts data
or makes the layout impossible, medium when it breaks a stated bound or a
stated outcome, and low when it breaks a rule in a corner case.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - O1. Stride tags outlive the two-entry buffer
     - With strides captured at cycles 0, 32 and 64, the third lands in the
       first one's buffer entry at about cycle 66. The first still needs its
       stride index for weight row 13 at cycle 68 and its TLAST for
       ``dec_final`` at cycle 78.
     - medium
     - Each stride carries a tag (stride index, final, restart) through each
       stage to the output register.
     - ``workload``, with back-to-back windows and every word and
       ``dec_final`` checked against the model
   * - O2. The final stride uses the SRAMs and file long after TLAST
     - A ring write to weight row {5, 13} 30 cycles after the final beat was
       taken as between windows, went unflagged and changed tone 7's score.
     - medium
     - The block is busy from a window's first beat until its word with
       ``dec_final``. A write in that interval sets ``busy_write``, and the host
       loads only after ``dec_final``.
     - ``busy_write``
   * - O3. The edge-tone interlock wraps
     - Tone 0's operand 2t - 2 in 4 bits is entry 14, which is written last.
       Scoring waited for it and the last word left at about cycle 91, beyond
       the bound of 88.
     - medium
     - Scoring of tone t waits for entry min(2t + 3, 15), and operand addresses
       are clamped to 0 to 15.
     - ``workload``, latency figure at L = 8, and the interlock assertion
   * - O4, L5. The lane split breaks the tie rule
     - With the lanes on hypotheses 0 to 3 and 4 to 7, a tie between 3 and 4
       (or 2 and 4) saw 4 first and kept it.
     - low
     - Lane A scores the even and lane B the odd hypotheses, and the decide
       unit compares indices on equal scores.
     - ``ties``, with ties between the two lanes' hypotheses and opposite
       decision bits
   * - O5. The SRAMs have no write mask
     - Writing one 96-bit weight record overwrote the other record's bits in
       the same 128-bit macro row.
     - low
     - Every loader write carries a whole macro row, which the WRITE_ROW frame
       defines.
     - ``workload``, which loads all six macros through the ring
   * - L1. A dropped TLAST beat merges two windows
     - Stride 15 with TLAST arrived 31 cycles after stride 14 and was dropped
       by a spacing rule. The next window added onto the old sums and no
       ``dec_final`` was sent.
     - high
     - A beat is dropped only when both stride-buffer entries are full. A
       dropped TLAST marks the youngest buffered stride final.
     - ``overrun``, with a dropped TLAST beat, the flag, ``dec_final`` and the
       restart checked
   * - L2. One slice's ring reset corrupts frames for other slices
     - A slice in reset replaced two words of a ten-word frame with its reset
       value, and a slice downstream wrote a row with 32 zero bits.
     - high
     - Bit 15 of every ring word is a frame bit, the ring register resets to
       idle, and every frame ends with a check word that the target verifies
       before it starts a request.
     - ``frames``, with a cut frame and a bad check word, both discarded
       and flagged and the SRAM contents checked through the next window's
       decisions, and ``ring_reset``
   * - L3. A core reset alone leaves the ring agent accepting requests
     - A weight write that arrived during a 2 us core reset was executed after
       it, and a file read in flight returned a cleared word as valid.
     - high
     - The core reset is synchronized into the ring domain. While it is
       asserted the agent refuses frames for its slice, flags them and abandons
       a pending request.
     - ``core_reset``, with ring frames and a read in flight, and an access in
       the first cycle after the reset
   * - L4. A ring file write is lost inside the read-modify-write
     - W1 issued between a row's R6 read and its W0 write was overwritten by
       the write-back.
     - low
     - W1 is issued only while the write-back is idle.
     - ``file_writes``, with an assertion that W1 never falls inside a
       read-modify-write
   * - B1. Turned weight SRAMs do not fit across the north arm
     - An 84-um macro plus two 2-um halos needs 88 um. The arm was 86 um at the
       planned size and 81 to 85 um when sized from the scan netlist.
     - high
     - The weight macros stand upright along the arm in mirrored pairs facing
       shared channels, with the 256x64 pair stacked. No 84-um side runs
       across an arm, and each arm is at least 80 um thick.
     - Floorplan run with legal macros, and the floorplan check
   * - B2. Only one matrix bank can face the lanes
     - Stacked banks put the lower bank's 267 pins against the upper bank's
       back, with no room for its 96 read registers and about 690 hold
       buffers.
     - medium
     - The banks are mirrored around one reserved channel of about 8 um.
     - Floorplan run and its picture, and the hold buffer count at the banks
       after routing
   * - B3. The stage budget is about 90 ps too generous
     - The plan allowed 840 ps per stage. At SS a scan flip-flop takes 105 to
       125 ps clock to output and 40 ps setup, and the unshared clock path is
       derated, which leaves about 750 ps.
     - low
     - Each stage is budgeted 750 ps.
     - Placed timing at SS on the trial netlist, within 5% of the period
   * - S1. A matrix bank turned by 90 degrees cannot be made
     - The plan laid both matrix banks on their side along the east arm.
       ASAP7 fins and gates run in one direction, so a macro turned by
       90 degrees cannot be manufactured.
     - high
     - All six macros stand upright (R0, MX, MY or R180). The east arm is
       derived from the upright bank's 84 um plus its halo, the capture strip
       and the row margins, 94.23 um in whole rows, and the notch shrinks to
       keep the area.
     - Floorplan run with legal macros, and the floorplan check on macro
       orientation and arm thickness
   * - S2. An asynchronous reset can corrupt a retained SRAM row
     - A reset asserted asynchronously into synchronous logic can reach the
       address and write-enable flip-flops of an SRAM on either side of one
       clock edge. A write in that cycle then goes to a wrong row.
     - high
     - Two plain flip-flops follow each reset synchronizer, so assertion also
       follows a clock edge and the whole reset tree is timed.
     - Sign-off timing (run 07): every path from the reset pipeline's last
       flip-flop is an ordinary timed path (worst setup slack 247 ps at SS),
       and no path leads from it to an SRAM pin without a register between.
       ``core_reset`` checks the SRAM contents through the decisions after
       each reset.
   * - S3. A window broken by a core reset gives wrong decisions
     - After a core reset in mid-window, the remaining strides of that window
       started new sums and gave valid but wrong decisions.
     - high
     - A window is accepted only from a beat with stride index 0. Beats before
       it are discarded and counted, and ``window_discard`` is set.
     - ``core_reset``, with a reset in mid-window and the discarded beats
       counted
   * - F1. The whole IR-drop limit was given to the block
     - The plan allowed 3% (21 mV) from the block's M9 pins to its cells. The
       chip's grid up to those pins drops as well, so a block at 20 mV under
       a chip grid of 5 mV gives 25 mV at the cells, 3.6% of the supply.
     - high
     - The block keeps its own drop within half of the limit (1.5%, 10.5 mV),
       and the Integration notes give the chip's grid the other half.
     - Sign-off IR drop on the routed layout against 1.5% (run 10)
   * - F2. The grid rule allowed channels without straps
     - The plan only required an M5 pitch under 16.72 um. A 16-um pitch with
       straps at 1.5 + 16k um puts none in either 6-um channel row, and their
       read registers and hold buffers would have no supply.
     - medium
     - The Power section gives width and pitch of every strap layer. M5 at a
       pitch of 2.16 um puts at least two pairs over each channel row and six
       over the west strip.
     - The floorplan stage's supply check (every supply pin connected, both
       grids whole) and the sign-off power grid check (run 10)
   * - F3. The sizes were those of the first plan
     - The Sizes section gave 16,600 um2 of placeable area and a fence limit of
       about 2,000 um2. The second outline has 12,476 um2 of rows, so a fence
       of 1,900 um2 met the plan and broke the 12% requirement.
     - medium
     - The section is worked out again from the frozen netlist and the second
       outline. The fence limit is 1,498 um2, and the channel shares are given
       for the rows between the halos.
     - The floorplan check's fence share and the file report's share (run 10)
   * - F4. Vias are missing along the tops of the matrix banks
     - The floorplan leaves 16 places where a core M6 strap overlaps the end of
       a matrix bank's M5 macro strap by 24 nm, and no via fits (PDN-0110).
     - low
     - None. Each bank's macro grid still joins the core grid through the
       other M6 straps that cross it, and its supply current is counted in the
       drop.
     - Sign-off power grid and IR drop with 4 mW for each bank (run 10)
   * - F5. The column foot was given 0.54 um too low
     - The plan put the foot of the weight columns at 41.25 um, but they stand
       inside the north row margin, so the foot was at 40.71 um, 0.13 um above
       the decision pins' clearance.
     - low
     - The plan gives the foot from the layout. With the 14-um west strip
       the box is 171.99 um tall and the foot stands at 44.49 um, 5.9 um
       above the last decision pin's clearance.
     - The floorplan check's item on decision pins below the weight columns
   * - E1. A clip read from the adder's overflow fires when nothing clipped
     - Window k ends with ``acc[0]`` = 8,000,000, and the next window's first
       stride has ``rr[0]`` = +500,000. The write-back's adder still adds the
       old sum and overflows, so flag 0 is set although entry 0 correctly
       takes 500,000, and tones 0 and 1 report confidence 0 for the whole
       window. A WRITE_ENTRY cycle with held adder inputs does the same.
     - high
     - A flag changes only with a W0 to its entry, through the entry's own
       clock gate. The stride's restart bit clears it and masks the overflow,
       and a W1 leaves it as it is.
     - ``saturation``, with a first stride from sums at both bounds and a row
       result of about 1.05 million, and WRITE_ENTRY of values near a bound
       inside an open window, also swept across a write-back in 1-ns steps
       (run 21)
   * - E2. A copy or a clear of all 16 flags misses the overlap of strides
     - Stride n writes entry 15 at X + 17 and decides tones 6 and 7 at X + 37
       and X + 39, while stride n + 1 starts writing at X + 34. A clear of all
       flags at the next window's first stride wipes a clip of entry 14 in the
       final stride before the word with ``dec_final`` is formed, and a copy
       taken after X + 17 gives tones 0 and 1 the previous stride's flags.
     - high
     - The flags follow their entries. Each pair takes the flags of its
       operand entries in the cycle in which the file returns the operands,
       and carries them with its tag. An assertion holds that each operand
       entry's last W0 then came from the pair's own stride.
     - ``saturation``, with back-to-back windows whose final stride clips
       entry 14 and a first clip of entry 2 at stride 8, the assertion in every
       bench run, and the assertion's case with scoring at half rate (run 21)
   * - E3. The frozen check would fail on the ECO's own changes
     - The frozen table excepted only the ECO's new cells, but the ECO removes
       the 1.0 gates that fed the old confidence inputs, repair may resize 1.0
       cells, and the new registers join gated clock nets. Each of these fails
       the frozen placement or clock tree items.
     - medium
     - The except list names every removed or resized 1.0 cell and every new
       register on a 1.0 clock net, each with its cause, and is generated from
       the ECO's list of changes. Repair holds every 1.0 cell, so none is
       resized or moved. The ECO's targets bound the counts.
     - The 1.1 sign-off's frozen check and goals, and the check that the
       except list matches the ECO's list of changes (run 21)
   * - E4. The plan barred a second adder that the timing allows
     - The plan called the saturating add near-critical and barred a second
       compare, while W0 closed with +124.8 ps at SS in the 1.0 sign-off, and
       a copied cone brings its own carry chain.
     - low
     - The ECO copies the new registers' cones, carry chain included, and
       counts their cells in its target. The erasure is applied after the
       slot register, so the decision paths into the slot do not change.
     - The 1.1 sign-off's timing, with W0 at +115.0 ps at SS (run 21)
   * - G1. The ring bridge's hold-off is too short at 0.8 ns
     - At 0.8 ns the 63-cycle hold-off after a core reset lasts 50.4 ns. After a
       1-ns ``rst_n`` pulse the ring side drops a request raised at its second
       edge up to 50 ns later, the falling level reaches the core only in the
       last hold-off cycle, and with a 99-MHz ring clock or a third
       synchronizer flop the core executes a WRITE_ROW that the ring side
       reports as abandoned.
     - high
     - The grade widens the hold-off to 127 cycles (101.6 ns). The Readout
       discriminator interface, section Bridge clocks, states the rule as a
       ratio of the clocks, at least 5 x f_clk / f_ring + 2 cycles plus
       margin, which is 64.5 cycles at 1.25 GHz and 100 MHz.
     - ``reset_holdoff`` in the grade's own testbench: 34 short core resets
       swept over two ring periods before a request's check word, each with a
       WRITE_ENTRY or WRITE_ROW in flight, at the ring clock 1% slow, 6% slow
       and at a ratio of 23.9. The grade executes none of the abandoned
       requests. ``make grade-holdoff-case`` runs the 6%-slow run on 1.1's
       63 cycles at 0.8 ns, where the core executes abandoned requests and the
       run fails. At 1% slow the run also passes on 1.1's RTL: simulation has
       no wire delay or third synchronizer flop, and without them 63 cycles
       first fail at a ring clock of 10.58 ns (run 27).
   * - G2. The grade's area was judged by row density
     - The plan found room in a row density of 36%, but the floorplan check
       holds the starting utilization to 54% within one point, which leaves
       0.55 x 20,632 - 7,022 = 4,326 um2 of cells after scan, 185 um2 beyond
       1.1's 4,141 um2. About 1,300 more cells at the average size reach
       55.1%, and as pipeline scan flip-flops 56.4%.
     - medium
     - The grade has a budget of about 185 um2 of cells after scan. Vt swaps,
       which cost no area, and placement come before any stage, and each
       stage is counted against the budget. The trial needed no stage and was
       72 um2 above 1.1 before scan (run 23).
     - The grade's floorplan check, starting utilization within one point of
       54%: 54.7%, 4,273 um2 of cells after scan (run 25)
   * - G3. A write-back stage breaks the fixed offset of interlock 1
     - Tone 1 issues when R6 reads entry 5 at edge E, its operands are read at
       E + 3, and W0 of entry 5 lands at E + 2. One stage in the write-back
       moves W0 to E + 3 with no slack, and a second to E + 4, where tone 1
       reads the previous stride's sum and flag.
     - medium
     - Every cycle added between R6 and W0 delays the count of R6 reads by the
       same amount, or the interlock is taken from W0, and the write-back's
       idle signal covers the new stage so that no W1 is lost. The grade adds
       no stage, and the offset is 1.1's.
     - The interlock and erasure assertions (``read_after_write_back``,
       ``write_back_after_reads``, ``flags_of_own_stride``,
       ``ring_write_outside_merge``) in every bench run, and
       ``ring_writes_traffic`` in the grade's own testbench, with ring file
       writes during traffic
   * - G4. The stage budget at 0.8 ns compared unlike figures
     - The plan compared a derated 590 ps with 1.0's underated 750 ps and took
       15 ps of OCV credit from a clock tree not yet shortened. Like for like
       the grade leaves about 550 ps of logic and wire, a cut of 26%, and a
       stage cut to 590 ps fails at SS by up to 40 ps, more than 1.0's worst
       slack.
     - medium
     - The plan derives the budget like for like and splits stages at
       550 ps.
     - Placed timing at SS at the grade's trial, within 5% of the period:
       +21.3 ps with no failing endpoint (run 23)
   * - G5. A moved buffer release fails the locked overrun run
     - The overrun run needs a final beat 30 to 37 cycles behind the first of
       a burst to be dropped in some trials and taken in others. 1.1 frees the
       stride buffer entry at cycle 35, so two cycles added between the matrix
       read and the MAC lanes drop all eight beats and fail the run on a design
       that meets the interface.
     - low
     - The grade moves the buffer's release by at most one cycle. It adds no
       stage, and the release stays at cycle 35.
     - ``overrun`` of the locked testbench, which passes unchanged at 0.8 ns
       (run 26)
   * - M1. A core reset clears the mask with no sign to the host
     - With TONE_MASK = 8'h08 and a core reset alone in mid-traffic, a beat
       with stride index 0 right after the reset starts a window while the
       bridge takes no request for 127 cycles, and the words at about cycles
       80 and 112 carry tone 3 at full confidence. The integration notes say
       that a core reset needs no reload, so the mask can stay clear for good.
     - high
     - The mask is configuration, kept through a reset of one domain alone
       and cleared only while both resets are asserted in the core domain.
     - The mask testbench's core reset alone and ring reset alone with a mask
       set, first words after each checked, and both resets clearing it; the
       four-state run of 2.1 watching the mask after both resets, and its
       failing case with the mask forced unknown (runs 31 and 32)
   * - M2. Nothing ties a rebuilt spare base to the signed-off one
     - The ``[frozen]`` start is whatever ``make signoff`` has just built. The
       base shares flow scripts with 1.0 and 2.0, so a later edit moves cells
       in the base, the ECO is made on the moved base, and the frozen check
       and the record tolerance both pass while the metal masks no longer fit
       the first base.
     - high
     - A digest of the signed-off base's masters, origins and orientations,
       fill and ties included, and of its rows is committed, and make checks
       it before the ECO.
     - ``make spares-digest-check``, and ``spares-digest-case``, which fails
       on the base with one cell moved by a site (run 30)
   * - M3. The router's moves defeat the frozen layer list
     - The ECO's nets run to the decision unit and the return word. The
       incremental router also moves neighbouring wires and clock trunks on
       M5 to M7, so ``layers`` limited to the new nets' needs fails on one
       moved trunk, and ``layers`` widened to every metal passes while 13
       masks change.
     - medium
     - The changed nets are routed with every other net held as special
       wiring and spliced in, and a goal bounds the rerouted nets by those
       whose pins changed. The layers that may change are fixed before the
       run. The router still reroutes each changed net in full, and 16 of them
       ran partly on M5 to M7, so the ECO changes M1 to M7 with V1 to V6 and
       keeps V7 to V9, M8, M9 and the grid, which the ``[frozen]`` table
       lists. No other net and no clock trunk moves.
     - The frozen check of ``discriminator_2_1`` with base_layers,
       clock_tree, the kept layers and the nets_rerouted goal (run 31)
   * - M4. A patched locked bench stops being the locked bench
     - Masked words need changes to the locked model and testbench. Put in a
       patch, they make 2.1's bench another bench, while a release counts its
       coverage and mutants as the locked bench's.
     - medium
     - The locked bench with the 1.1 bench patch runs on 2.1 unchanged, since
       the mask resets to 0 and that bench never writes address 2. The mask's
       runs are a testbench of their own, an extra bench of 2.1's
       configuration, and the release bars hold on the locked bench alone.
     - The locked bench on 2.1, the mask testbench as an extra bench, and the
       release run (runs 32 and 33)
   * - M5. An exact rule for a write during a window cannot hold at the ring
       ports
     - A WRITE_REG reaches ``clk`` through a two-flop synchronizer. With the
       request level changing inside the first flop's setup window, silicon
       executes it in cycle E or E + 1, and if E + 1 is the cycle in which a
       tone of word n takes the mask, that tone can get either mask, while
       RTL and gate simulation always show one.
     - low
     - The rule is stated in core cycles from the write's execution, with the
       per-tone order for a word in formation, and at the ring ports the
       interface gives the one-cycle window in which either mask may apply.
     - The mask testbench's writes at every cycle of a stride, which accept
       either mask inside the window and check exactly outside it (run 32)
   * - H1. The slices are fed only at their edges
     - A slice's abstract obstructs its L on M1 to M9 except its M9 straps,
       and the notch lies outside the row, so a grid in the channels and
       margin meets a slice's straps only at its edges. Under the notch
       (113.9 x 94.2 um) the current runs up to 94 um sideways, about 46 mV
       at 65.6 mW, against 10.5 mV for the slice and 21 mV for the whole 3%.
     - high
     - Every slice strap is carried from the row's south edge up its whole
       length and is a supply pin of the row, 192 M9 pins in all, which the
       chip feeds from above as it would feed a slice.
     - The row's IR check, fed at its 192 M9 supply pins (run 36)
   * - H2. The port budgets' reference cannot be set within the locked
       budgets
     - The command's mean-arrival helper finds no registers at the row and
       returns the source clock, while the slices' port registers are about
       204 ps behind their clock pins at SS. Counted from the source, the
       stream's setup is kinder by the insertion delays and its hold fails,
       and 2.0's ``dec_final`` (+85.9 ps in the block) misses by about 118 ps
       before any row wire. Compensated by a reference pin, the values leave
       the locked ranges.
     - high
     - The budgets leave the locked limits. The row's constraints count them
       from a virtual clock for each slice and clock, whose latency is the
       row's arrival at the slice's clock pin, read before the derates, plus
       the slice's insertion from ``make row-insertion``. A reference pin is
       not used, because its unshared derates take 41 ps from the stream's
       hold at FF, where the slice has 27 ps.
     - ``make row-check-port-table``, the row's slack for each port group,
       slice, mode and corner against the slice's own port slack less the
       row's wire and buffer (run 36)
   * - H3. The scan hops are not timed
     - Every release's Liberty was written from the functional constraints,
       with the scan inputs tied and ``scan_out`` gated by ``scan_en``, so it
       had no arcs on ``scan_in`` or ``scan_out``. In the row's ``shift`` mode
       the 88 hops (11 for each of 8 chains) had no setup or hold check, and
       hold repair inserted nothing there.
     - high
     - The views write each release's Liberty with the scan ports' arcs too,
       from the same layouts: setup and hold on ``scan_in`` against its
       chain's clock, clock to output on ``scan_out``, and setup and hold on
       ``scan_en``. The row's flow times the hops with them and repairs their
       hold at SS and FF.
     - ``make views-check``, which asks for the arcs, and its case, which
       fails on a Liberty with ``scan_out[0]``'s arc removed. The row's
       ``shift`` hold at FF on every hop, and the flat timing of the hops
       (run 36)
   * - H4. A row share of 1.5% leaves nothing for the chip above the row
     - The slice's 1.5% and a row's 1.5% make the whole 3%, and the row's
       check feeds it ideally at its own pins, so any drop from the chip's
       bumps to those pins goes over the limit.
     - medium
     - The row's locked limit is 0.75% on each rail, half of what the slice
       leaves.
     - The row's IR check at 0.75% (run 36)
   * - H5. A buffer at each port cannot stand on the stream ports
     - The command asks for a buffer or pad at each port that switches. The
       12 x 262 = 3,144 stream ports lie on the slices' pins, the notch is
       outside the row and the L is obstructed, so no cell fits, and whether
       the check takes a hardened block's input pin as the buffer was not
       known.
     - medium
     - A ``BUFx2_ASAP7_75t_R`` stands at every port with room (resets, scan,
       ring ends and decisions, 962 in all), and the clocks are buffered by
       their trees. The electrical check takes none of the stream ports, so
       a 'tool:' row in ``signoff/pending`` gives the reason, and a check of
       the project's stands in.
     - ``make row-check-stream-ports``, each stream port on exactly one slice
       input pin and nothing else, and its case, which fails on a port left
       open (run 36)
   * - H6. The slices' assertions fire at random starts before the reset
       has acted
     - The row's gate-level check starts the slices' RTL from random
       register values. A reset synchronizer's output can start known and
       high, and an assertion that is disabled only while its reset is low
       or unknown then checks random state for the cycles before the
       synchronized reset falls. ``score_lane_latency`` and
       ``flags_of_own_stride`` stopped every random start of the row, and
       ``one_memory_done`` and two more did so at 2.1.
     - medium
     - Every concurrent assertion of the slice, in both clock domains, waits
       until its domain's reset has been seen asserted: each module keeps a
       ``reset_seen`` register for each domain that it checks, set by the
       first low reset. Only assertions read these registers, so synthesis
       drops them, and the netlists of all five block levels are unchanged.
     - ``make assertion-cases``, in which each assertion fires on an error
       planted after the reset, ``make row-random-start-case``, in which a
       random start of the row bench passes with the guard and fails without
       it, and ``gatesim`` at both row levels (runs 37 and 38)
   * - P1. A goal on the total power is met by a view effect
     - Each SRAM view charges 1.345 pJ on every clock edge whatever ``ce_in``
       holds. Gating the six macro clocks at their busy rates would lower
       ``power_mw`` from 51.9 to about 43.0 mW, so a goal of 45.0 mW would
       pass with the cells' power 14% above 1.1's, while silicon saves only
       the clock pins' 25 fF and their leaf buffers.
     - high
     - The goal is on the standard cells, ``cell_power_mw`` = ``power_mw -
       macro_power_mw``, at most 12.2 mW. A macro clock gate is judged on that
       figure like any other change, and the records give the macros' figure
       beside it.
     - Both levels' ``cell_power_mw`` and ``macro_power_mw`` and the macros'
       rows of ``power/instances.tsv`` from the same ``make signoff``. 1.2
       gates no macro clock, so its macros draw what 1.1's draw (runs 39 and
       40)
   * - P2. The power window is not locked
     - The workload and its window stood in the project's configuration, so a
       ``to_ns`` in the bench's idle tail would lower the figure with no design
       change.
     - medium
     - The power table's mode, workload and window are in the locked limits,
       and a goal ``workload_ns`` of at least 4,146 holds the whole window.
     - ``signoff validate`` of 1.2's configuration, which sets none of them,
       and ``workload_ns`` = 4,146 at 1.1 and 1.2 (runs 39 and 40)
   * - P3. The four-state rule for the macros' inputs cannot be met
     - After both resets, ``addr_in`` and ``wd_in`` of all six macros come
       from registers without a reset, so they stay unknown until the first
       access, and meeting the rule would need resets on about 180 bits with
       no function.
     - low
     - Each macro's clock pin, ``ce_in`` and ``we_in`` must be known after
       reset. ``addr_in`` and ``wd_in`` may be unknown while ``ce_in`` is 0.
     - ``make power-four-state-pins``, the four-state run of 1.2's RTL with
       the six macros' pins watched (the clock pin, ``ce_in`` and ``we_in`` in
       every cycle after the reset, ``addr_in`` while ``ce_in`` is 1 and
       ``wd_in`` while a write is enabled, since a read ignores it), and its
       case, which fails on a chip enable forced unknown. The run writes one
       row into each of the six macros after the reset, fails if a macro
       sees no enabled write, and ``make power-four-state-write-case`` fails
       on write data forced unknown during a write (run 42)
   * - P4. CI time
     - CI took 27 minutes in run 38, against an aim of 20, and a new level
       built like the grade would add a synthesis, a placement, an
       equivalence proof and a floorplan check.
     - medium
     - CI runs 1.2's function checks, its planted assertion error and an
       ``--early`` run on its synthesized netlist. Its flow through placement
       runs in ``make signoff``. CI's steps run in four branches side by
       side, each step timed; CI took 30 minutes alone in run 42, and 29
       minutes in run 44 with four early runs added, beside the row's own
       checks, still above the aim.
     - ``.ci/run`` on a fresh clone, timed
