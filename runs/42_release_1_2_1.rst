Release 1.2.1 analyses and checks
=================================

Run 42 covers the analyses and checks of release 1.2.1. No flow, netlist,
layout, limit or sign-off configuration of a level changed, so ``make
signoff`` was not run again. The power study, the row's 'tool:' rows and the
views read run 41's release build (a fresh clone of ``1554506``) through
``BUILD`` or ``-D build``, writing only into their own output folders. The
proofs, testbenches and CI runs make their own patched copies of the RTL.

Readout-like workload
---------------------

The locked bench's sustained workload draws matrices and integrals uniformly
over their whole ranges, and drives new random data on the stream between
beats as well. Its figures are therefore near the worst data activity. The
readout testbench (``power/readout/readout_tb.sv``) drives the plan's
readout-like data model instead: one near-identity crosstalk matrix, integrals
clustered about each tone's two state points with Gaussian noise of 1.5
separations to sigma a stride, and log-likelihood weights and biases. Every
magnitude in it is assumed. It checks 256 decision words against the model on
both copies with 0 errors (2.7 s a release in the simulator), and ``make
power-readout-case`` fails on a model that is given one changed integral::

   MISMATCH at 282011.0 ns (cycle 282011): stride 0 (index 0) tone 2: dut decision 1 confidence 151, model decision 0 confidence 44
   power-readout-case: the bench caught the changed integral

``make power-readout-study BUILD=<run 41's build>`` ran the sign-off's power
check with ``--only power`` on 1.1's and 1.2's routed layouts side by side at
four threads each, with the study configurations in ``power/readout/`` and
output in ``build/readout/``. Both passed 4 of 4 items, with 100% of pins
annotated, in about 4.5 minutes, and a second run gave the same figures to the
microwatt::

   PASS  power        4 of 4 items passed, 243 s
           note: activity is counted from 281930 to 290172 ns of the run's 290560
   figures: power_mw=48.634
   breakdown: 272944 instances, all in the table; views' total 27.634 mW, of it the macros' views 17.310 mW and the standard cells 10.324 mW

Figures in mW at TT. The locked workload's columns come from runs 39 (1.1)
and 41 (1.2).

================ ========== ========== ======== =========== =========== ========
Figure           1.1 locked 1.2 locked Change   1.1 readout 1.2 readout Change
================ ========== ========== ======== =========== =========== ========
power_mw         51.861     51.087     -0.774   48.852      48.634      -0.218
Macros           38.303     38.308     +0.005   38.302      38.310      +0.008
Standard cells   13.558     12.780     -0.778   10.550      10.324      -0.226
Internal         23.582     23.189     -0.393   22.235      22.094      -0.141
Switching        6.487      6.106      -0.381   4.824       4.747       -0.077
Leakage          0.792      0.792      0        0.793       0.793       0
Clock            2.284      2.043      -0.241   2.291       2.050       -0.241
Sequential       5.961      5.667      -0.294   4.874       4.682       -0.192
Combinational    5.313      5.070      -0.243   3.386       3.592       +0.206
workload_ns      4,146      4,146               8,242       8,242
================ ========== ========== ======== =========== =========== ========

By unit, logic and registers together (``power/breakdown.py``):

========================= ========== ========== ======= =========== =========== =======
Unit                      1.1 locked 1.2 locked Change  1.1 readout 1.2 readout Change
========================= ========== ========== ======= =========== =========== =======
MAC lanes                 5.232      4.839      -0.393  3.683       3.751       +0.068
Scoring lanes             3.795      3.814      +0.019  2.856       2.928       +0.072
Clock tree buffers        1.736      1.461      -0.275  1.741       1.465       -0.276
Weight memory registers   0.753      0.701      -0.052  0.650       0.612       -0.038
Matrix memory registers   0.428      0.395      -0.033  0.357       0.329       -0.028
Accumulator file          0.422      0.420      -0.002  0.427       0.423       -0.004
Stream input              0.379      0.375      -0.004  0.135       0.151       +0.016
Decide                    0.257      0.269      +0.012  0.204       0.216       +0.012
Write-back                0.238      0.235      -0.003  0.200       0.197       -0.003
Logic at ports alone      0.057      0.025      -0.032  0.056       0.025       -0.031
========================= ========== ========== ======= =========== =========== =======

1.2's saving shrinks from 0.778 mW to 0.226 mW (5.7% to 2.1% of 1.1's cells)
under readout data. The clock tree (0.276 mW), the slot-0 sample gate
(0.079 mW) and the address gates (0.066 mW, 0.085 mW at the locked workload)
save the same in both workloads, since they cut clocked work that does not
depend on the data. The shared row adder reverses its sign. Its logic fell
from 0.940 mW to 0.777 mW at the locked workload but rose from 0.425 mW to
0.617 mW under readout data, and the row-sum registers rose by another
0.049 mW. In 1.2 the adder's start operand is the row sum of the product's
slot, which alternates between the lane's two row sums in every cycle whatever
the product is. In 1.1 each row's adder held its own sum and saw only the
product change, and a near-identity matrix has 3 to 5 nonzero terms in 16, so
1.1's adders were mostly idle. The scoring lanes, whose RTL is the same in both
releases, rise by 0.072 mW from 1.2's own synthesis.

Toggle rates per ``clk`` cycle, from each power check's activity file (``make
power-readout-toggles``, ``power/toggle_rates.py``), since the report gives
none. They are the same for 1.1 and 1.2.

================================== ====== ========== ===========
Pins                               Count  Locked     Readout
================================== ====== ========== ===========
``s_axis_tdata``                   256    0.4941     0.0144
MAC lane sample registers          128    0.2457     0.2545
MAC lane coefficient registers     96     0.4952     0.2562
MAC lane half products             328    0.4774     0.2514
MAC lane row sums                  512    0.2065     0.0690
Matrix read registers              192    0.2496     0.0922
Weight read registers              384    0.1752     0.1154
Scoring lane operands              168    0.1199     0.0917
Scoring lane weights               144    0.2792     0.1898
================================== ====== ========== ===========

The sample registers do not get quieter, because a lane walks through all 16
unrelated quadratures in each stride. The quieter data come from the matrix.

Not covered: the data model's magnitudes are assumed, with one matrix for all
strides and no ring-up or decay, which makes the data quieter than a feedline
with per-stride matrices would give. The activity has no cell delays, so
glitch power is left out, which likely understates the shared adder's cost.
The study configurations repeat the locked kind, kit and stated macro power
instead of including a locked limits file, so they serve ``--only power`` and
no sign-off.

Surviving mutants
-----------------

Three survivors were taken as equivalent by reasoning before this release:
1.2's ``read_enable`` stuck at 1 in the weight memory's ``macro_enable``, and
1.1's two W0 write enables stuck at 1 in the decode of entries 8 and 9. The
ring agent's ``reset_history[1]`` survivor of every release was listed with
its sweep. ``checks/proofs/README.rst`` describes the proofs, the models and
the testbenches; each mutant is a patch in ``tests/mutants/`` applied to a
copy of its release's RTL.

``make mutant-proofs`` proves the weight memory's mutant in two steps. The
lemma ``record_order``, on 1.2's stream input, matrix memory, write-back and
score sequencer with every other input free, shows that a scoring lane takes a
pair's first record three cycles after its weight row is read and the second
four cycles after, with no reset between. With that as an assumption and the
weight memory's other inputs free, a miter of the design's weight memory and
the mutant's compares ``write_done`` in every cycle and the records in every
cycle in which the lanes take them, from a core reset in the first cycle.
Each proof first reaches every checked case within its cover depth, so that no
assumption hides it::

   mutant-proofs: proof record_order: PASS, proved for every reachable state by an inductive invariant of 1330 clauses, found at frame 47 (33.3 s)
   mutant-proofs: proof weight_memory_enable: PASS, proved for every reachable state by interpolation (54.4 s)
   mutant-proofs: proof weight_memory_enable_macro_0: PASS, proved for every reachable state by interpolation (52.7 s)
   mutant-proofs: proof weight_memory_enable_macro_1: PASS, proved for every reachable state by interpolation (64.8 s)
   mutant-proofs: proof weight_memory_enable_macro_2: PASS, proved for every reachable state by interpolation (100.5 s)
   mutant-proofs: proof weight_memory_enable_macro_3: PASS, proved for every reachable state by interpolation (74.3 s)
   mutant-proofs: 6 of 6 proved

All six ran one after the other in 6 min 22 s. ``make mutant-proofs-case``
runs both proof scripts on mutants that they must refute, and both end in a
counterexample::

   proof case_weight_memory_write_collision: FAIL, a check fails: was asserted in frame 2 (4.9 s)
   mutant-proofs-case: weight_memory_write_collision fails its proof, as it must
   proof case_score_sequencer_read_pair: FAIL, a check fails: was asserted in frame 47 (7.5 s)
   mutant-proofs-case: score_sequencer_read_pair fails its proof, as it must

The proof covers the weight memory's outputs where the block reads them; that
the scoring lanes read the records only in a cycle with ``score_valid``, through
a clock gate that ``score_valid`` enables, is read from the RTL, not proved.
The SRAMs are modelled by a model that keeps one free row, so the macros'
timing and power-up contents are outside the proof.

The two file mutants are not equivalent. They change an entry only when a core
reset meets the write-back, and the file clear testbench
(``checks/proofs/file_clear_tb.sv``) resets the core 24 to 72 cycles after a
window's beat 49 times and reads all 16 entries over the ring after each
reset. ``make mutant-tests`` passes it on 1.1 and 1.2, and ``make
mutant-tests-case`` kills both mutants at the ports::

   file_entry_8_write: caught, MISMATCH at 96980.4 ns: core reset 46 cycles after a window's beat: entry 8 reads 510, expected 0
   file_entry_9_write: caught, MISMATCH at 101230.4 ns: core reset 47 cycles after a window's beat: entry 9 reads -41637, expected 0
   ring_agent_no_abandon: caught, MISMATCH at 1750.4 ns: request still pending after 10 fetches
   mutant-tests-case: 3 of 3 mutants caught

The ring agent's mutant is not equivalent either, so no proof of equivalence
was tried. The abandon testbench (``checks/proofs/abandon_tb.sv``) lets the
core reset meet a waiting READ_ENTRY and sends a FETCH one to nine idle words
after it. The mutant abandons the request one ring cycle earlier, and the
FETCH two idle words after the READ_ENTRY differs at ``ring_out``::

   mutant-tests: design: FETCH 2 idle words after the READ_ENTRY: status 000010, then 110000
   mutant-tests: mutant: FETCH 2 idle words after the READ_ENTRY: status 110000, then 000000
   mutant-tests: 4 of 4 runs passed

Both timings meet the interface, which says only that the ring side abandons a
request when it sees the core reset, so the testbench passes on both and the
mutant stays listed, not killed, with run 05's sweep. A test can kill it only
once the interface names the ring cycle in which a FETCH first reports the
abandon.

The four proofs and testbench runs take about 7 minutes in all and run in a
fourth CI branch of their own.

Review draws of mutants on 1.1
------------------------------

To find the exact text of the two W0 mutants, the mutants check was run on
1.1's copy with ``--seed`` 1 to 4, each with its own ``--out``. Beside the W0
decode of entries 8 and 9, these review draws left 13 survivors that no
document listed. Each was read against the interface and either killed by a
new test or taken as equivalent by reasoning. The review testbench
(``tests/review/review_tb.sv``) is a bench of its own on 1.1's copy with seven
runs, and each killed mutant is a patch in ``tests/review/mutants/``. ``make
review-tests`` passes 7 of 7 runs in 3.4 s, and ``make review-mutant-cases``
counts a mutant as caught only on a mismatch that the bench reports at the
ports::

   review-mutant-cases: control_status_matrix_request: caught by +test=busy_rows, MISMATCH at 46240.4 ns (cycle 46240): round 0 select 0: still pending after 20 fetches
   review-mutant-cases: ring_bridge_holdoff: caught by +test=holdoff, MISMATCH at 570.4 ns (cycle 570): holdoff: DROPPED read 53 after the core reset, so the request ran within the hold-off
   review-mutant-cases: 8 caught, 0 missed

An earlier ``final_count`` run with fixed beat spacings of 32 to 46 cycles
missed its mutant (7 caught, 1 missed), since a final stride's word leaves 79
cycles after the stride is taken. The run now sweeps the second beat from 32
to 88 cycles.

========================================================= =============================== ===============================================
Survivor (1.1 copy)                                       Verdict                         Reason or test
========================================================= =============================== ===============================================
control_status.sv:91, ``executing`` inverted (matrix)     killed, ``busy_rows``           a row write whose first cycle meets a bank read is never written, and the request stays pending
control_status.sv:95, ``executing`` inverted (weights)    killed, ``busy_rows``           the same for the weight macros
ring_bridge.sv:39, ``holdoff_done`` inverted              killed, ``holdoff``             no hold-off after a core reset
stream_input.sv:110, ``take_entry`` inverted              killed, ``release_cycle``       the stride buffer's entry frees a cycle late
control_status.sv:115, ``sent_final`` stuck at 0          killed, ``final_count``         STATUS reads busy and pending_final when idle
control_status.sv:129, ``complete`` inverted              killed, ``status_clear``        sticky bits cleared in every cycle after a write
ring_agent.sv:84, reserved-opcode term stuck at 1         killed, ``reserved_run``        a reserved frame is cut after 16 words
accumulator_file.sv:48, ``!reset_n`` stuck at 0 (12)      killed, ``entry_reset``         entry 12 keeps its value through a core reset
ring_agent.sv:242, data word 6 gate stuck at 1            equivalent by reasoning         the core copies the request before a word at position 8 can arrive, at the 10:1 clock ratio
reset_synchronizer.sv:14, ``release_stage`` never reset   equivalent by reasoning         the ring side's own reset wins at the edge where a stale acknowledge could load
reset_synchronizer.sv:30, ``async_reset_n`` stuck at 1    equivalent by reasoning         with ``scan_mode`` 0 the term is 1 either way
reset_synchronizer.sv:30, ``~scan_mode`` inverted         equivalent by reasoning         the core side sees the ring reset two cycles early, with no effect at the ports
score_sequencer.sv:62, ``number`` loses its reset         equivalent by reasoning         ``number`` reaches only tag registers whose valid bits are 0 until a start writes it
========================================================= =============================== ===============================================

The locked bench never starts a row write at another phase of the macro reads,
since the ring period (10 cycles) and the stride period (32 cycles) are both
even, and none of its runs raises a request inside the hold-off on 1.1. The
review bench varies the phase with strides 33 cycles apart. The data word 6
verdict holds only at the specified 10:1 clock ratio. Seeds 5 and 6 were not
drawn again, and the review bench runs on 1.1's copy only.

Four-state run with macro writes
--------------------------------

1.2's four-state run watched the macros' ``wd_in`` during enabled writes, but
all of its 799 enabled macro cycles were reads. It now writes one ring row into
each of the six macros after the reset and fails if a macro sees no enabled
write. ``make power-four-state-pins``::

   four-state: unknown macro pins 0 macro cycles
   FOUR STATE PASS

Each macro saw one write and 121 to 158 reads, with no unknown control,
address or write data. ``make power-four-state-write-case`` forces bank 1's
write data unknown during its write and fails for that alone::

   four-state: first unknown macro write data with ce_in and we_in 1 at 564.0 ns: u_matrix_memory.gen_bank[1].u_bank.u_macro addr_in 00000000
   ... unknown control 0 cycles, unknown addr_in 0 of 158 enabled cycles, unknown wd_in 1 of 1 writes, 157 reads
   checks-faults: the unknown macro write data was caught

1.0's four-state log is unchanged. Each macro sees one write, at address 0,
and the case plants its fault in one bank.

CI in branches
--------------

CI ran its steps one after the other in 1,597 s (run 41). Its steps now run in
branches side by side, at five threads each, with the patched copies made
first. With three branches (1.0 and 1.1; the grade, the spare base and 2.1; the
row and 1.2), on a fresh clone of ``d9e78da`` with an empty home and other work
on the machine, 32 of 32 passed in 861 s (branches ended after 10, 12 and 13
minutes).

The machine was replaced before the proofs were added. On the new one, a fresh
clone of ``95f2fce`` with a fourth branch for the proofs and the mutant
testbenches passed 41 of 41 in 2,522 s, with the equivalence checker's top
attempt (four threads) running beside it for its first 25 minutes::

   ci: mutant-proofs passed in 487 s
   ci: row-random-start-case passed in 1770 s
   ci: branch proofs ended at 17:14:42: 4 passed, 0 failed
   ci: branch grade ended at 17:26:23: 13 passed, 0 failed
   ci: branch base ended at 17:30:40: 13 passed, 0 failed
   41 passed, 0 failed

Every step took about twice as long as in the earlier run, and the row bench's
random starts, 15 to 21 minutes each, four to five times as long as in run 37
(3 min 28 s to 4 min 21 s). The random starts alone then took half of CI's
time, so 1.2's steps moved from the row's branch to the proofs' branch. Run
alone on a fresh clone of ``eb280f5``, CI passed 41 of 41 in 2,547 s, still set
by the row's branch: its eight random starts ran in two waves of five jobs, 15
to 23 minutes each, and the step took 2,218 s.

The row's branch now runs at eight threads, so all eight random starts run at
once, and the other branches at four. Run alone on a fresh clone of
``4138801`` with an empty home, CI passed 41 of 41 in 1,827 s (30 min 27 s),
with the four branches ending within 11 minutes of each other::

   ci: branch proofs ended at 19:06:57: 12 passed, 0 failed
   ci: branch row ended at 19:15:49: 3 passed, 0 failed
   ci: branch grade ended at 19:16:31: 13 passed, 0 failed
   ci: branch base ended at 19:17:29: 13 passed, 0 failed
   ci: row-random-start-case passed in 1429 s
   ci: mutant-proofs passed in 516 s
   41 passed, 0 failed

That is above the aim of 20 minutes of review row P4. Later commits change
only the documents and run records, which no CI step reads.

Row 'tool:' rows tried again
----------------------------

The row's parasitics and port-buffer checks were run again with signoff 1.6d
on run 41's row layout (``--only parasitics,electrical``, own ``--out``). They
fail as before, on the 3,144 stream nets and ports alone, and stay on their
'tool:' rows::

   fail port_buffers: 3144 ports meet logic with no buffer or pad between: s_axis_tdata[0], ...
   fail SS: 3144 of 5866 loaded nets have no or partial parasitics (unrouted or open?): s_axis_tdata[0], ...

Timing views, one corner a session
----------------------------------

A view written with several corners loaded can take the slow corner's
clock-to-output at the fast corner and hide hold misses at the top. Each
level's Liberty views are written by ``flow/lib/views_corner.tcl`` in a session
of their own, one corner each. In run 41's 1.1 views the clock-to-output of
``dec_valid`` (first table entry) reads 401.25 ps at SS, 279.16 ps at TT and
210.61 ps at FF, so the fast view holds the fast delays.

Documents
---------

The README now opens with the design, 1.1's routed layout, the level that each
slot takes and 1.1's and 2.1's targets against results, and every release's
notes moved to the release notes without a lost figure: a comparison of every
number and commit of the old README (484 numbers, 17 commits) against the new
README and release notes found none missing. It found one error, 1.1's SLVT
share in 1.2's table, which read 2.6% where run 41's own check gives 2.7%
(``vt: SLVT 708 cells, 2.7%``), now corrected.
