Readout discriminator block plan
================================

The readout discriminator turns one feedline's demodulated integrals into qubit
decisions. For each stride it removes the crosstalk between the feedline's 16
quadratures with that stride's 16 x 16 matrix, adds the corrected quadratures
to running sums that restart with each window, and scores every basis state of
each tone together with its two spectral neighbours. Each stride gives one
decision bit and one confidence byte for each of the eight tones.

The block is hardened once as a flat ASAP7 block at 1.0 GHz and placed 12 times,
once per feedline, without change. Nothing in it depends on its slot. The
behaviour at the ports and registers, with the bit positions and the arithmetic
rules, is given in the Readout discriminator interface. How the chip places,
connects and feeds the 12 copies is described in the Integration notes.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Level and top module
     - ``discriminator``, one flat level
   * - Clocks (the SDC name is the port name)
     - ``clk`` (core, 1.0 GHz) and ``ring_clk`` (ring, 100 MHz, asynchronous to ``clk``)
   * - Resets (active low, asserted asynchronously)
     - ``rst_n`` (core domain) and ``ring_rst_n`` (ring domain)
   * - Modes
     - ``func`` and ``shift`` (scan shift with both clocks at 100 MHz)
   * - Sizing parameter
     - ``MAC_LANES`` (L) in the design package, 4 or 8, planned 8

Data flow
---------

A stride arrives as one 256-bit beat on the integral stream. Its 16 signed 16-bit
quadratures are captured in two strips along the notch faces, carried to the
inner corner by one transport stage and held in a two-entry stride buffer. The
MAC lanes multiply the quadratures by the stride's matrix, which they read from
the two matrix banks, and form 16 exact row sums. The write-back rounds each row
sum and adds it to its running sum in the accumulator file. The score sequencer
then reads six running sums and two weight records at a time and feeds the two
scoring lanes, and the decide unit keeps the best score of each tone and builds
the 72-bit decision word.

::

   s_axis -> capture strips -> transport -> stride buffer (2 strides)
                                                  |
   matrix banks 0, 1 -> read registers -> MAC lanes (L = 8) -> row sums
                                                                  |
                             write-back (R6 read, add, W0 write) <-+
                                  |
                            accumulator file (16 x 24 bits)
                                  | R0 to R5
   weight memories A, B -> read registers -> scoring lanes A, B -> decide -> dec_*

   ring_in -> ring agent -> ring_out
                  |
             ring bridge -> control and status -> SRAM loader writes, W1, R7, registers

The register ring runs on a separate clock. Its agent forwards each word to the
next slice and turns frames that address this slice into requests. The ring
bridge carries a request into the core domain, where the control and status
unit executes it as an SRAM row write, an accumulator file access or a register
access, and returns a 30-bit word.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Contents
   * - Stream input
     - ``stream_input``
     - Capture registers at the notch faces, one transport stage, a two-entry
       stride buffer, window state and overrun detection
   * - Matrix memory
     - ``matrix_memory``
     - Two ``fakeram_256x128`` behind ``sram_256x128`` wrappers, read
       sequencer and loader write slot
   * - MAC lanes
     - ``mac_lane`` x L
     - 16 x 12 signed multiply in two stages, 16/L exact 32-bit row
       accumulators, rounding half up at bit 10
   * - Write-back
     - ``write_back``
     - 16-entry row result buffer, read-modify-write through R6 and W0,
       24-bit saturation and window restart
   * - Accumulator file
     - ``accumulator_file``
     - 16 entries of 24 flip-flops, read ports R0 to R7, write ports W0 and W1
   * - Weight memory
     - ``weight_memory``
     - Per scoring lane one ``fakeram_256x128`` and one ``fakeram_256x64``
       forming 192-bit rows, read sequencer and loader write slot
   * - Score sequencer
     - ``score_sequencer``
     - Issues the 28 hypothesis pairs of a stride, reads R0 to R5 and the
       weight rows, and holds the two interlocks
   * - Scoring lanes
     - ``score_lane`` x 2
     - Six 14 x 12 signed multipliers, adder tree, 24-bit bias and 30-bit
       score in four register stages
   * - Decision
     - ``decide``
     - Best and best opposite score per tone, 8-bit saturated gap, 72-bit word
       and output register
   * - Control and status
     - ``control_status``
     - Executes ring requests in the core domain, STATUS and DROPPED registers
   * - Ring agent
     - ``ring_agent``
     - Ring register, frame decoder with check word and hop count, request and
       return holding registers, ring status (ring domain)
   * - Ring bridge
     - ``ring_bridge``
     - Four-phase request and acknowledge through two-flop synchronizers and
       the core-side copy of the request
   * - Wrappers
     - ``clock_gate``, ``synchronizer``, ``reset_synchronizer``,
       ``sram_256x128``, ``sram_256x64``
     - The only modules that instantiate kit cells or macros

Memories
--------

Six SRAM macros hold the per-stride coefficients. The stride index forms the
upper four address bits of each macro, which therefore holds up to 16 strides.
The macros have no write mask, and every loader write therefore carries a whole
macro row. The exact bit layout of each row is given in the Readout
discriminator interface, section Memory rows.

.. list-table::
   :header-rows: 1
   :widths: 22 20 30 28

   * - Instance
     - Macro
     - Contents
     - Address
   * - Matrix bank 0
     - ``fakeram_256x128``
     - Rows 0 to 7 of each stride's matrix, one column per row
     - {stride, column}
   * - Matrix bank 1
     - ``fakeram_256x128``
     - Rows 8 to 15 of each stride's matrix
     - {stride, column}
   * - Lane A weights
     - ``fakeram_256x128`` and ``fakeram_256x64``
     - Records of the even hypotheses, two records in each 192-bit row
     - {stride, row}, row 0 to 13
   * - Lane B weights
     - ``fakeram_256x128`` and ``fakeram_256x64``
     - Records of the odd hypotheses
     - {stride, row}, row 0 to 13

Quadrature index q is 2t for the I integral of tone t and 2t + 1 for its Q
integral. Row r of the matrix gives corrected quadrature r, which is kept in
file entry r. A read is registered next to its macro before it travels to the
lanes. The fakeram views are typical only. SRAM paths therefore carry a 10%
derate, and figures that rest on these views are estimates.

Pipeline and schedule
---------------------

At L = 8 each MAC lane owns rows j and j + 8 and alternates between them. The
two matrix banks are read on alternate cycles, one column per read, and all 16
row sums complete together 32 cycles after the first product. The stride period
is therefore 256 / L = 32 cycles. In the table, cycle 0 is the clock edge that
captures the final stride's beat at the port.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycles
     - Step
   * - 0 to 1
     - Capture at the notch face and transport to the stride buffer
   * - 1 to 35
     - Matrix reads and 32 multiply-accumulate cycles through the two-stage
       multipliers
   * - 36 to 54
     - 16 row results written back in row order, one per cycle (R6 read, add
       and saturate, W0 write)
   * - about 42 to 72
     - Scoring in tone order, 2 cycles for an edge tone and 4 for a middle tone,
       28 pair issues in all. Lane A takes the even and lane B the odd
       hypothesis of each pair.
   * - about 73 to 78
     - Decision pipeline and output register

The final stride's word must leave within one stride period plus 56 cycles of
its beat, which is 88 cycles at L = 8. The schedule above reaches the output
register at about cycle 78, leaving about 10 cycles of margin (estimate). With
L = 4 the stride period is 64 cycles and the bound is 120 cycles.

A stride lives about 78 cycles, and three strides are in flight at once. Each
stride carries a tag (stride index, final, restart) through each stage to
the output register, because the two-entry buffer is reused long before a stride
has left the pipeline. The first stride of a window writes its rounded row sums
in place of the running sums.

Two interlocks are part of the design and are held by assertions in the RTL and
checks in the testbench:

- Scoring of tone t waits until entry min(2t + 3, 15) of the same stride has been
  written. The write-back runs in row order, and the operand addresses of the
  band-edge tones are clamped to 0 to 15, never wrapped.
- The write-back of entry r for stride n + 1 comes only after stride n has
  issued its last read of entry r. At L = 8 the schedule keeps about 12 cycles
  between the two at entries 10 and 12 (estimate from the schedule; an earlier
  issue of this plan gave 23), so the RTL has no stall for it, and an assertion
  holds the order. A change to the schedule must keep that margin or add the
  stall.

The steady-state load at L = 8 is shown below. A pipeline stage added to the
scoring path or the write-back must be checked against this schedule.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Resource
     - Busy cycles in each 32
   * - MAC lanes
     - 32
   * - Each matrix bank
     - 16 (alternate cycles)
   * - Write-back (R6 and W0)
     - 16
   * - Scoring lanes and R0 to R5
     - 28
   * - Each weight macro
     - 14 (one row serves two pairs)
   * - R7 and W1
     - ring requests only

The macros deliver up to 288 bits each cycle to the lanes. These are 96 bits of
one matrix bank and one 96-bit record for each scoring lane.

Accumulator file
----------------

The file holds 16 running sums of 24 bits in flip-flops. It has eight read
ports and two write ports, and each of its ten ports closes timing with no
exception and no multicycle path.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - User
   * - R0 to R5
     - The six operands of the tone being scored (I and Q of tones t - 1, t and t + 1)
   * - R6
     - Write-back read of the running sum
   * - R7
     - Ring read (READ_ENTRY)
   * - W0
     - Write-back
   * - W1
     - Ring write (WRITE_ENTRY)

A read returns its entry in the cycle after its address is registered. That
cycle holds the address decode, a 16:1 multiplexer and the buffering to the
lanes. The 144 read bits of R0 to R5 fan out to the twelve scoring multipliers,
and R6 feeds the write-back. A write is seen by the next cycle's reads, with no
bypass. The core issues W1 only while the write-back is idle, which keeps W1 out
of the interval between a row's R6 read and its W0 write. If W0 and W1 ever name
one entry in one cycle, W1 wins.

The file's cells sit in one fenced region between the MAC lanes and the scoring
lanes. The region is at most 12% of the placeable area.

Saturation erasure (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 keeps a saturation flag beside each entry, so that a tone whose
running sums have clipped reports confidence 0. In 1.0 there are no flags and a
clipped sum is scored like any other.

Each flag is a register in the file, clocked through its entry's clock gate, so
it can change only in a cycle that writes the entry. The write-back gives W0 two
more signals, the stride's restart bit and the adder's overflow. On a W0 the
flag becomes 0 when the stride restarts the window, and otherwise takes the OR
of its value and the overflow. On a W1 it keeps its value, and a core reset
clears it with the entry. The restart bit masks the overflow because the adder
still adds the old sum on a window's first stride, although the entry takes the
row result alone.

The erasure of a pair is taken in the lane stage, the cycle in which the file
returns the pair's operands, as the OR of the flags of the tone's six operand
entries. It travels as a ninth tag bit through lane A's four stages, is kept
with the pair's tag in the decide unit and is stored with the tone's slot of
the word. The confidence bits of an erased slot are forced to 0 between the slot
register and the output register, so the decision and confidence paths into
the slot are the same as in 1.0.

The interlocks above give each tone exactly its own stride's flags. Its
operands are read only after the stride's W0 of entry min(2t + 3, 15), and the
next stride's W0 of any operand entry comes about 12 cycles after the last
read at L = 8. No copy of all 16 flags and no clear of all 16 at a window's
start is made, since the next stride's write-back overlaps the scoring of this
stride's last tones. An assertion in the score sequencer holds, in every bench
run, that each operand entry's last W0 at the lane stage came from the pair's
own stride.

The change adds 29 registers (16 flags, four tag stages, the decide unit's tag
bit and eight slot bits) and is delivered as an ECO on the routed 1.0 layout,
described in the integration notes.

1.25 GHz grade (release 2.0)
----------------------------

The 1.25 GHz grade serves a QEC controller that runs the feedline at 1.25 GHz.
It has release 1.1's function, bit for bit against the same model, in a
netlist and layout of its own with ``clk`` at 0.8 ns. The outline, pins, pin
order and macro places are 1.0's, so the faster controller's 12 slots take the
grade with the same abstract. The bound from a window's final beat to its
decision word stays 88 cycles, which is 70.4 ns instead of 88 ns.

The rest of this plan holds for the grade, except for the items below.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Item
     - Releases 1.0 and 1.1
     - 1.25 GHz grade
   * - Level and sign-off configuration
     - ``discriminator`` and ``discriminator_1_1``
     - ``discriminator_1250mhz``, configured in
       ``signoff/discriminator_1250mhz.toml``, which includes the locked
       limits in ``signoff/discriminator_1250mhz.limits.toml``
   * - RTL
     - ``rtl/``, with the ECO's patch for 1.1
     - 1.1's RTL with the grade's own patch, which only widens the ring
       bridge's hold-off
   * - ``clk`` in ``func``
     - 1.0 ns
     - 0.8 ns, with the same uncertainty (30 ps setup, 8 ps hold) and 5% OCV
   * - ``clk`` in ``shift``, ``ring_clk``
     - 10 ns
     - 10 ns
   * - Port budgets
     - Stream 350 ps, decisions 500 ps, ring 4.5 ns
     - The same in ns, and therefore a larger share of the period
   * - Macro power in the IR-drop analysis
     - 4.0 mW for each ``fakeram_256x128`` and 2.5 mW for each
       ``fakeram_256x64``
     - 5.0 and 3.125 mW, since the macros are accessed as often in each cycle
       at 1.25 times the rate
   * - Cell ceiling
     - 53,000
     - 56,000
   * - Outline, pins, pin order, macro places
     - As under Floorplan
     - The same. The grade's floorplan is 1.0's.
   * - Pipeline, stride period, latency bound
     - As under Pipeline and schedule, 32 cycles per stride and at most 88
       cycles from the final beat to its word
     - The same cycles, 25.6 ns per stride and at most 70.4 ns
   * - Ring bridge hold-off after a core reset
     - 63 cycles, 63 ns
     - 127 cycles, 101.6 ns
   * - File, SLVT cap, IR-drop limit, routing layers, file region
     - As in this plan
     - The same

Stage budget at 0.8 ns
~~~~~~~~~~~~~~~~~~~~~~

The flip-flop, uncertainty and OCV items of the stage budget do not shrink with
the period, so the logic of a stage loses more than the period's 20%. The
budget is derived as under Stage budget below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item at SS, 0.63 V, 100 C
     - ps
   * - Clock period
     - 800
   * - Setup uncertainty
     - -30
   * - Scan flip-flop clock to output (105 to 125)
     - -125
   * - Scan flip-flop setup
     - -40
   * - 5% OCV on the unshared clock path, about 250 ps on each side (estimate)
     - -25
   * - Left for logic and wire, derated
     - 580
   * - The same before the 5% late derate on the data path
     - 552
   * - Budget per stage
     - about 550

Against 743 ps at 1.0 ns this is a cut of 26%. Stages are split at 550 ps, and
no credit is taken for a shorter clock tree before one is built. Synthesis
targets the 0.8 ns clock directly and maps for delay with all three Vt
flavours, within the cap of 35% SLVT instances.

The port budgets keep their values in ns. Derived in the same way, they leave
about 380 ps from a stream input to its capture register and about 145 ps from
a decision register to ``dec_*``. A macro read leaves about 465 ps for the wire
to its read register. The ring ports keep about 5.3 ns, because ``ring_clk``
does not change.

Trial at 0.8 ns
~~~~~~~~~~~~~~~

Before any change to the RTL, release 1.1's RTL was synthesized for 0.8 ns and
placed on 1.0's floorplan with scan flip-flops, clock gates, OCV and
uncertainty in (run 23).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Synthesis result
     - Release 1.1
     - Trial at 0.8 ns
   * - Cells
     - 24,394
     - 25,494
   * - Standard-cell area before scan (um2)
     - 3,791
     - 3,863

After placement the trial met setup at SS with +21.3 ps of slack and no
failing endpoint. Cell choice and placement therefore reach 0.8 ns, and the
grade adds no pipeline stage and moves no register. The 8 cycles of latency
margin below stay unspent, and the hazards that a new stage would bring to the
interlocks and the stride buffer do not arise.

The floorplan sizes the outline from a fixed cell area, so the grade's outline
is 1.0's. The grade's own cells after scan must stay within the floorplan
check's one point (at most 55%), which allows about 185 um2 beyond 1.1's
4,141 um2. Before scan the trial is 72 um2 above 1.1, and after scan its
4,273 um2 give a starting utilization of 54.7% (run 25). The IR drop is computed again with the new macro power,
26.25 mW for the six macros, and the logic's power from the sustained workload
at 0.8 ns. The figures after scan and routing, among them the utilization, the
SLVT share and the IR drop, come from the grade's full flow and sign-off
(run 25).

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The schedule in cycles is 1.1's. In the table, cycle 0 is the clock edge that
captures the final stride's beat at the port, as under Pipeline and schedule,
whose estimates give the cycles of each step.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Cycles
     - At 0.8 ns
     - Step
   * - 0 to 1
     - 0 to 0.8 ns
     - Capture at the notch face and transport to the stride buffer
   * - 1 to 35
     - 0.8 to 28.0 ns
     - Matrix reads and 32 multiply-accumulate cycles
   * - 36 to 54
     - 28.8 to 43.2 ns
     - Write-back of the 16 row results (R6 read, add and saturate, W0 write)
   * - about 42 to 72
     - about 33.6 to 57.6 ns
     - Scoring in tone order, 28 pair issues
   * - about 73 to 78
     - about 58.4 to 62.4 ns
     - Decision pipeline and output register

The locked testbench measures 80 cycles from the final beat to its decision
word at 0.8 ns, which is 64.0 ns (run 26). The bound is 88 cycles, 70.4 ns, and
leaves 8 cycles of margin, none of which the grade spends. The stride period is
32 cycles, 25.6 ns. The same run passes the locked testbench, patched as for
1.1, unchanged at 0.8 ns (13 of 13 items), with its coverage and mutants. The
one surviving mutant is 1.0's, in the ring agent.

Interlocks and the erasure
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both interlocks keep their margins in cycles. The score sequencer issues a tone
from the count of R6 reads, one cycle ahead of the W0 that the tone needs. This
fixed offset holds because no stage is added between R6 and W0. Between the
next stride's W0 of an entry and a tone's last read of it, about 12 cycles
remain at L = 8, 9.6 ns at 0.8 ns. The erasure mask, taken at the lane stage,
therefore still gives each tone exactly its own stride's flags.

A later stage between R6 and W0 must delay the count of R6 reads by the same
number of cycles, or interlock 1 must be taken from W0. The write-back's idle
signal must then cover the new stage, or a W1 can be lost inside the
read-modify-write. A stage in the MAC lanes or the write-back moves both
strides alike, but a stage between the file read and the lane stage does not.
The interlock and erasure assertions in the RTL (among them
``flags_of_own_stride``) stay in every bench run.

Stride buffer release
~~~~~~~~~~~~~~~~~~~~~

The stride buffer frees a stride's entry at cycle 35, as in 1.1, which is
28.0 ns at 0.8 ns: a beat sampled 36 edges after the stride started finds the
entry free, and one sampled 35 edges after does not. The locked testbench's overrun run sends a final beat 30 to
37 cycles after the first beat of a burst, and some of those beats must be
dropped and some taken. The release may therefore move by at most one cycle,
and any cycle added between the matrix read and the MAC lanes counts. The grade
moves it by none.

Ring bridge hold-off
~~~~~~~~~~~~~~~~~~~~

After a core reset the ring bridge holds off requests, so that a request that
the ring side raised during a short core reset and then abandoned is dropped
before the core can take it. The ring side drops such a request within five
``ring_clk`` cycles. The hold-off of H ``clk`` cycles must outlast that drop,
the request synchronizer's two ``clk`` cycles and the crossing's wire, which
its constraint bounds to one ``clk`` period. As a ratio of the clocks::

   H >= 5 x f_clk / f_ring + 2, plus margin

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 16 20

   * - Release
     - f_clk / f_ring
     - Least H
     - H
     - Hold-off
   * - 1.0 and 1.1
     - 10
     - 52
     - 63
     - 63 ns
   * - 1.25 GHz grade
     - 12.5
     - 64.5
     - 127
     - 101.6 ns

At 0.8 ns 1.1's 63 cycles fall short of 64.5, and the core could execute a
WRITE_ROW that the ring side reports as abandoned. The grade's patch widens
the counter by one bit to 127 cycles. A ring clock 1% slow together with a
third synchronizer flop raises the least H to about 66 cycles, well inside 127.
The 127 cycles meet the rule without margin at a ratio of 25, and serve a core
clock up to about 24 times the ring clock's rate. The grade's own testbench
checks the hold-off with short core resets and ring requests in flight at every
phase over two ring periods, with the ring clock 1% slow, 6% slow (which 1.1's
63 cycles fail at 0.8 ns) and at a ratio of 23.9 (run 27). The rule is stated for integration
in the Readout discriminator interface, section Bridge clocks.

Tone mask and spare cells (release 2.1)
---------------------------------------

Release 2.1 adds TONE_MASK to the grade, as specified in the interface page
under Control and status registers and Tone mask writes. The change comes
after the grade's base layers are fixed, so it is made as a metal-only ECO.
The grade has no spare cells, so 2.1 takes two layouts.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Level
     - Netlist and layout
     - Sign-off configuration
   * - ``discriminator_1250mhz_spares``
     - The grade's RTL and netlist (2.0's function), laid out by the grade's
       flow with a spare-cell stage after global placement
     - ``signoff/discriminator_1250mhz_spares.toml``
   * - ``discriminator_2_1``
     - The spare base's signed-off routed layout with the tone mask wired on
       its spares
     - ``signoff/discriminator_2_1.toml``, with a ``[frozen]`` table

Both include the grade's locked limits and sign off at 0.8 ns. The grade's own
flow and layout do not change, and the base is the base-layer set of every
later metal-only ECO of the grade.

Expected changes
~~~~~~~~~~~~~~~~

The spare mix follows from the late changes that this block can expect. Each
is written with the kit's cells, whose flip-flops have only an inverted output.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change
     - Cells
   * - A control register of N bits with its decode and read-back, such as
       TONE_MASK
     - N flip-flops. Per bit, an AO22 and a NOR2 to hold, load or clear it, and
       an INV and an AO21 to put it on the return word. For the decode of an
       8-bit address and a 3-bit opcode with the executing flag, 6 NAND2, 6
       NOR2 and 2 INV. One NOR2 for a clear by both resets.
   * - A term in the erasure or the decision of each tone
     - One NAND2 or NOR2 per tone, eight in all
   * - A fix in a sequencer, such as a changed count or condition
     - An XOR2 and an OAI21 or AO21 per bit, and a flip-flop
   * - Timing repair on new wires
     - A buffer and a delay cell

TONE_MASK itself, the largest of these, takes 8 flip-flops, 8 AO22, 8 AO21, 15
NOR2, 15 NAND2 and 10 INV, and 11 buffers for its long wires (run 31).

Spare clusters
~~~~~~~~~~~~~~

The spares stand in clusters of 18 cells, each the same, so that a change
finds every type nearby.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18

   * - Cell
     - Count
     - Area (um2)
     - Cluster (um2)
   * - ``SDFHx1``
     - 1
     - 0.365
     - 0.365
   * - ``INVx1``
     - 3
     - 0.044
     - 0.131
   * - ``NAND2x1``, ``NOR2x1``
     - 3 each
     - 0.087
     - 0.525
   * - ``AO22x1``
     - 1
     - 0.131
     - 0.131
   * - ``AO21x1``, ``OAI21x1``
     - 1 each
     - 0.087, 0.117
     - 0.204
   * - ``XOR2x1``
     - 1
     - 0.175
     - 0.175
   * - ``BUFx2``, ``HB1xp67``
     - 1 each
     - 0.073, 0.058
     - 0.131
   * - ``TIELOx1``
     - 2
     - 0.044
     - 0.087
   * - Cluster
     - 18
     -
     - 1.750

The RVT flavour is used, since a spare's wires are seldom critical. Twenty-six
clusters give 26 flip-flops, 78 each of INV, NAND2 and NOR2, and 26 of each
other type, 45.5 um2 in all. That is about 1.1% of the grade's 4,273 um2 of
cells after scan, and it covers TONE_MASK three times over in the common
gates, once in AO22 and AO21 near the control registers. The floorplan check
counts the spares into the starting utilization, which stays at most 55%: the
55% leaves about 52 um2 above the grade's cells.

Twelve clusters lie on a 24 um grid over the rows of the whole L, and 14 more
around the units that late changes touch most. These are 8 around the control
and status registers, where a new register's read-back joins the return word,
3 around the decision unit and 3 around the write-back, on rings about each
unit's mean cell place, 6.48 um (24 rows) apart. Centred on the control
registers and the ring bridge together, the read-back gates stood up to 24 um
from the return word's registers and missed setup (runs 30 and 31). No cluster stands inside the file's fence or its margin, in
a placement blockage, or in the strip between lane B's weight column and the
notch's west face above the fence, where the grade's global route overflowed
(run record 24).

Every gate input and each flip-flop's D input are tied to a ``TIELOx1`` of
its cluster, with at most 16 loads a tie cell, and outputs are left open.
Gates and ties are marked dont_touch, so that repair leaves them alone. The
flip-flops are left free for the tree builder: each is a sink of the ungated
core clock, its scan enable is the core's, and the location-ordered stitching
puts it into one of the seven core chains, so the shift check tests it and an
ECO that uses it touches neither the tree nor the chains. Spare names start
with ``spare_`` followed by the cluster's name.

Metal-only ECO
~~~~~~~~~~~~~~

The change is found by synthesizing 2.1's RTL at 0.8 ns and comparing it with
the base's netlist register by register, as for release 1.1. TONE_MASK adds
eight registers and changes sixteen: each tone's erasure flag in the decision
unit and the return word's bits 7:0. The ECO script stops if the comparison
names any other. It then takes, for each gate of the change, the free spare of
its type nearest to the registers that the gate serves, rewires it, and
changes nothing else. The mask's flip-flops keep their scan nets, and their
clock is the base tree's.

Each net whose pins change loses its wires. In a session of its own every
other net is held as special wiring, the changed nets alone are routed, and
their wires are spliced into the patched layout, so that the router moves no
neighbour and no clock trunk.

The layers that the ECO may change are fixed before the run. The spares'
pins are on M1 and are reached through V1. The new nets within a cluster and
between clusters near the control registers are a few um long, and the
longest run from the control clusters to the decision unit's clusters and
the return word's registers, about 60 um across the south of the L. M2 and M4
run east and west and M3 north and south, so the ECO routes on M2 to M4, away
from the clock trunks' layers. The router rips up the whole of every net whose
pins change, though, so a net that gains or loses a pin is rerouted in full on
M2 to M4, and its old wires go. Of TONE_MASK's 130 such nets, 16 ran partly on
M5 to M7 in the base: the request copy's outputs, which reach the old decode
and the file, ``core_reset_n``, and the inverter that fed all eight erasure
flags, which loses its loads. Their vias and wires on V4 to V6 and M5 to M7
therefore go, and the ECO changes M1 to M7 with V1 to V6. V7 to V9, M8, M9 and
the grid never change, and 2.1's ``[frozen]`` table lists them as kept.

Base digest
~~~~~~~~~~~

A rebuilt base must be the one whose masks exist, even when a flow script
shared with 1.0 and 2.0 changes. ``mask/base_digest.txt`` holds a SHA-256
digest of each group of the signed-off base's instances (cells, spares, ties,
taps, fill and macros), each instance by name, master, origin and
orientation, and of its rows. ``make spares-digest-check`` recomputes it from
the rebuilt base and fails when any group differs, and the ECO's make target
runs it first. The digest holds for the base built at eight threads, as the
release's ``make signoff`` builds it.

Feedline row (release 2.2)
--------------------------

The feedline row holds the 12 slices of one row of feedlines, side by side in
ring order, as a level above the block. It is made from the block's released
views alone. Its netlist contains the twelve slices as hardened blocks and no
logic of its own, and its layout adds only the cells that the ports, the clock
trees and the hops between neighbours need. The block does not change.

.. list-table::
   :header-rows: 1
   :widths: 28 24 14 34

   * - Level
     - Slices
     - ``clk`` in ``func``
     - Sign-off configuration
   * - ``feedline_row``
     - 12 of release 1.1
     - 1.0 ns
     - ``signoff/feedline_row.toml``
   * - ``feedline_row_1250mhz``
     - 12 of release 2.1
     - 0.8 ns
     - ``signoff/feedline_row_1250mhz.toml``

Both levels share one layout in ``build/feedline_row``, made with release
2.1's abstract and timing views, because 2.1's 0.8 ns clock binds the row's
setup. The flow stops unless the released abstracts of 1.1 and 2.1 are the
same (``make row-abstracts``). Each level then merges the shared layout with its
release's slice layout into a separate GDS. Slice k is
``g_slice[k].u_discriminator``, and its ports are bits 256k to 256k + 255 of
the row's ``s_axis_tdata``, bits 72k to 72k + 71 of ``dec_data``, and so on.

Slice pitch and channels
~~~~~~~~~~~~~~~~~~~~~~~~

The slice's box is 171.45 x 171.99 um, and its notch starts at (57.564,
94.23) um in slice coordinates. The slices stand in R0 with their south edges
on one line, slice k at x = 21.6 + 194.4 k um.

The pitch is set by the slices' M9 straps. Each slice has a VSS strap and a
VDD strap every 21.6 um, so a pitch of a whole number of 21.6 um lays one M9
pattern of the row on every slice's straps. 21.6 um is also a whole number of
the 0.036-um and 0.048-um vertical track pitches of M3 to M6, so each slice's
pins fall on the row's tracks.

The channel west of each slice carries that slice's 74 decision outputs. The
decision pins sit at a step of 0.48 um on M4 from 2.51 to 37.55 um on the
slice's west edge. Their wires leave on M4 into the channel and turn south on
the vertical layers to the margin, where their buffers and ports are. The
ports stand four M5 tracks (0.192 um) apart, so the 74 of them span 14.02 um
and end 0.5 um west of the slice, 14.52 um in all. The pitch is therefore the
smallest multiple of 21.6 um above 171.45 + 14.52 = 185.97 um, which is
9 x 21.6 = 194.4 um. That gives channels of 22.95 um between slices, and
slice 0 has a west channel of 21.6 um. The next smaller pitch, 172.8 um, would
leave 1.35 um.

South margin
~~~~~~~~~~~~

A margin of 8.64 um runs under all slices. It is 32 rows of 0.27 um and a
whole number of every horizontal track pitch (0.036, 0.048, 0.064 and
0.08 um), so the slices' pins stay on the row's tracks in both directions. The
margin holds the port buffers, the ring and scan hops, the two clock trees,
the hold repair and all the row's standard-cell rows. It has 28 rows of
0.27 um, from 0.54 to 8.10 um, which keeps the top rails 0.54 um clear of the
slices. The channels have no rows and carry wires only.

Each hop runs from ``ring_out[i]`` or ``scan_out[i]`` of slice k to the same
bit's input of slice k + 1. It is 58.51 um plus the 22.95-um channel, 81.46 um,
for each of the 11 x 24 = 264 hops (176 on the ring and 88 on the scan chains).

Outline
~~~~~~~

The outline is the union of the 12 L's, the 12 channels and the margin. It is
a comb of 50 corners whose 12 notches open to the north, and the last also to
the east. The demodulators are the chip's and stand in the notches, outside
the row.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Outline
     - Size
   * - Width, 21.6 + 11 x 194.4 + 171.45
     - 2,331.45 um
   * - Height, 8.64 + 171.99
     - 180.63 um
   * - Bounding box
     - 421,130 um2, against a goal of at most 450,000 um2
   * - Twelve slice boxes
     - 353,856 um2, so channels and margin add 19.0%

Ports
~~~~~

Every port except the stream ports is on M5 on the south edge, on an M5
track. The stream ports lie on the slices' pins in the notch faces.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Ports
     - Place
     - Step
   * - ``clk``, ``ring_clk``, ``scan_en``, ``scan_mode``
     - Middle of the south edge, about 1,165.7 um
     - 0.48 um
   * - ``rst_n[k]``, ``ring_rst_n[k]``
     - Under slice k's reset pins
     - As the slice's pins
   * - ``ring_in``, ``scan_in``
     - Under slice 0's inputs
     - 0.48 um, as the slice's pins
   * - ``ring_out``, ``scan_out``
     - Under slice 11's outputs
     - 0.48 um, as the slice's pins
   * - ``dec_valid[k]``, ``dec_final[k]``, 72 bits of ``dec_data``
     - Under the channel west of slice k, in the order of its pins from south
       to north, the last 0.5 um west of the slice
     - 0.192 um (four M5 tracks)
   * - 262 stream ports of slice k
     - On slice k's pins, M5 on the notch's south face and M4 on its west
       face
     - 0.48 um, as the slice's pins

The row has 3,144 stream ports (262 for each slice) and 888 decision ports.

Clock trees
~~~~~~~~~~~

``clk`` and ``ring_clk`` each have a tree from the port to the twelve slices'
clock pins. The root buffer stands at the middle of the south edge, and the
end pins lie about 1,060 and 1,080 um to its west and east. The trees run on
M5 to M7 through the margin. At SS the tree builder gives a latency of about
496 ps for ``clk`` and 504 ps for ``ring_clk`` and balances the twelve pins to
less than 1 ps of skew (run 44); on the extracted row the neighbouring pins
differ by up to 17 ps. Each slice has a tree inside, so the row's trees
only set the skew across each hop. ``make row-check-clock-skew`` reports it
between neighbours.

Power
~~~~~

A slice's abstract obstructs its L on M1 to M9 except for its M9 straps, so a
grid in the channels and margin alone would meet a slice's straps only at its
edges. The row therefore makes each slice strap a supply pin of the row, and
the chip feeds the row from above, as it would feed a slice (design review,
row H1).

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Layer
     - Use
     - Width and pitch (um)
   * - M1, M2
     - Rails of the margin's rows
     - 0.018
   * - M5, M6
     - Straps in the margin only
     - 0.12 and 0.288, both at 4.32
   * - M7
     - Straps in the margin only
     - 0.544 at 10.8
   * - M8
     - One pair along the whole margin
     - 1.6
   * - M9
     - Pairs across the margin from x = 3.74 um, on every slice's straps
     - 1.6 at 21.6
   * - M9
     - Supply pins, each slice strap carried from the south edge up its
       whole length, 16 for each slice and 192 in all
     - 1.6

The straps of M5 to M9 stay in the margin, so the channels stay free for the
decision wires. The margin's cells reach the supply pins through the M8 pair
and the M9 pairs.

The 192 M9 pins are the row's only supply pins. The grid generator also makes
pin shapes where the margin's rails and straps meet the die edge, on M1, M2,
M6, M8 and M9 (280 in all), and the grid stage removes them, since a pin on
the die edge would invite the chip to feed the row from the side.

The static drop of the row, from its M9 pins, is limited to 0.75% on each rail
(5.25 mV at 0.70 V). The slice keeps its drop within 1.5% and leaves 1.5%
to the levels above it, and the row takes half of that, leaving the rest to the
chip's grid above the row (row H4). The row's IR check feeds the row at its 192
pins, and each slice draws the power of its sign-off run. The demodulators'
power is not in the specification and is left out.

Port budgets
~~~~~~~~~~~~

The row's port budgets are the specification's: stream inputs 350 ps,
decisions 500 ps, ring ports 4.5 ns and every port 4.5 ns in ``shift``. They
count from the same instant as the slice's budgets, the mean arrival of
the clock at the slice's port registers. At the row those registers are
inside the slices' Liberty cells, so the row's constraints set that instant
themselves (row H2).

For each slice and clock the constraints create a virtual reference clock
(``clk_slice<k>`` and ``ring_clk_slice<k>``) with the slice's clock period and
uncertainty. Its latency is the row's arrival at slice k's clock pin plus the
slice's insertion, the mean arrival at its registers from its clock pin.
The arrival is read before the derates are set, so the reference starts at the
nominal instant that the demodulator and the decoder see, and only the slice's
side of each path carries the 5% OCV. Before the trees exist the latency is the
insertion alone. Each slice's streams and decisions are constrained against
the slice's reference clock, ``ring_in`` and ``scan_in`` against slice 0's, and
``ring_out`` and ``scan_out`` against slice 11's. The resets are bounded to
one core period from their ports, with no removal check, because each slice
releases them through its reset synchronizers.

The insertion of each release and corner comes from ``make row-insertion``,
which times each signed-off slice on its sign-off parasitics and takes the
sign-off command's mean arrival at its registers. It is committed in
``constraints/feedline_row_insertion.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Release
     - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - 1.1
     - ``clk``
     - 187.1
     - 139.7
     - 113.3
   * - 1.1
     - ``ring_clk``
     - 67.1
     - 51.3
     - 43.1
   * - 2.1
     - ``clk``
     - 183.9
     - 137.8
     - 112.3
   * - 2.1
     - ``ring_clk``
     - 69.0
     - 52.8
     - 44.5

At SS with 2.1's slices a stream input therefore counts from about
496 + 184 = 680 ps after the ``clk`` edge at the port (run 44). Counted from
the source clock instead, as the command's helper would (it finds no registers
at the row), the stream's setup would look kinder by those 680 ps, its hold
would fail, and the decisions at 0.8 ns would miss, by about 118 ps on release
2.2's row, whose tree was 36 ps longer.

A reference pin (``-reference_pin`` on the slice's clock pin) was not used.
With it the timer derates the reference path early and the capture path late,
with no credit for the tree that they share. At FF that takes 41 ps out of the
stream's hold over the row's tree of about 330 ps, while the stream inputs
have 27 ps of hold inside the slice.

The row's flow times both corners in one session with the slow corner's
insertion, so it leaves the port paths out of hold repair. Sign-off checks
their hold at each corner alone. ``make row-check-port-table`` shows, for
each port group, slice, mode and corner, that the row's slack is the slice's
own port slack less the row's wire and buffer.

Port buffers
~~~~~~~~~~~~

Every port that has room gets a ``BUFx2_ASAP7_75t_R`` in the margin: the 24
resets, the 32 ring ends, the 16 scan ends, ``scan_en``, ``scan_mode`` and the
888 decisions, 962 buffers in all. The clocks are buffered by their trees. The
3,144 stream ports lie on their slices' pins in the notch faces, where no cell
fits, and have no buffer. The slice's input buffer, signed off with the
slice, serves each of them (row H5).

Scan hops
~~~~~~~~~

Every release's Liberty now carries arcs on ``scan_in``, ``scan_out`` and
``scan_en`` (Integration notes, section Hand-off views), so the 88 scan hops
are timed like the ring hops (row H3). The flow's functional session frees
``scan_en`` and ``scan_in`` from their case analysis, so that the hops are
timed and their hold is repaired at SS and FF, with a margin of 10 ps after the
clock trees and 5 ps after global routing. Sign-off times them in ``shift``.

Access abstract
~~~~~~~~~~~~~~~

The released abstract cuts each pin out of its obstructions by 0.024 to
0.04 um, less than the kit's spacing to a wide shape, which is 0.072 um on M4
and M5 and up to 1.0 um on M9. Every row wire or strap that reached a slice pin
was then a spacing fault against the obstruction beside the pin.
``row/access_lef.py`` writes a copy for the row's router and sign-off in which
the obstructions stand back from each pin by the widest spacing of the pin's
layer. The pins, size and outline are unchanged. The check that 1.1's and
2.1's abstracts are the same reads the released files, and the GDS merge
takes each release's released layout.

Power recovery (release 1.2)
----------------------------

Release 1.2 is release 1.1's function, clocks, outline, pins and abstract,
synthesized and laid out again for less power in the standard cells, so that it
can stand in any of the 12 slots in place of 1.1. Its level is
``discriminator_1_2``, configured in ``signoff/discriminator_1_2.toml``, and
its RTL is 1.1's with ``power/rtl.patch`` applied after ``eco/rtl.patch``. The
power is that of the sign-off's power check at the locked workload (the locked
bench's ``workload`` run from 307,550 to 311,696 ns, typical corner, 1.0 ns).
Its goal is on the standard cells, ``power_mw - macro_power_mw``, at most
12.2 mW, 10% under 1.1's 13.56 mW. The macros' own figure is not a goal,
because most of it is the views' clock charge and the stated power that the
sign-off adds to each instance.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

At the workload, 1.1's cells draw 13.56 mW (run 39). A flip-flop costs about
1.4 uW at a clock edge in every cycle whatever its data do, and nearly every
register already sits behind one of 93 clock gates, so the registers and the
clock tree follow from how many registers are clocked in a cycle. The MAC lanes
run in 99% of cycles and the scoring lanes in 86%, so most of the power is
work that the workload asks for.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Group (run 39)
     - 1.1 (mW)
     - Share of the cells
   * - Flip-flops
     - 5.961
     - 44%
   * - Combinational cells and hold cells
     - 5.313
     - 39%
   * - Clock buffers and gates
     - 2.284
     - 17%
   * - of which MAC lanes, logic and registers
     - 5.232
     - 39%
   * - of which scoring lanes, logic and registers
     - 3.795
     - 28%

What changes
~~~~~~~~~~~~

Three register and datapath changes are kept, each taken from the breakdown.
Nothing else in the RTL changes, and the Readout discriminator interface holds
unchanged for 1.2.

.. list-table::
   :header-rows: 1
   :widths: 28 42 15 15

   * - Change
     - Cause in 1.1
     - Estimate (mW)
     - Run 40 (mW)
   * - One row adder for each MAC lane
     - Each lane added the product to both rows' sums in every cycle, and only
       the row of the product's slot took the sum.
     - -0.3 to -0.45
     - -0.163
   * - Sample taken with slot 0 alone (``u_sample_gate``)
     - A column's two slots read the same sample, so every second load
       repeated it.
     - -0.1
     - -0.034 (-0.079 in the registers, +0.045 in the eight gates)
   * - Macro address registers on the next cycle's chip enable
       (``u_address_gate``)
     - The weight and matrix macros' address registers loaded in every cycle,
       and a macro reads its address only in a cycle that enables it.
     - -0.1
     - -0.079 (-0.109 in the registers and their logic, +0.030 in the six
       gates)

The three changes give 0.28 mW in the groups that they touch. The rest of the
cut, 0.5 mW, comes with 1.2's own layout. Its clock tree draws 1.461 mW against
1.736 mW in 1.1, which kept 1.0's tree with the ECO's registers added to its
nets, and its logic 5.00 mW against 5.22 mW. This part is not the fresh layout
alone: 1.1's own RTL, laid out afresh by the same flow, drew 13.73 mW (run 40).
It also comes from 1.2's netlist, which synthesis builds with about 1,000 fewer
cells.

The clock structure stays 1.0's. The tree is built by the same plan
(``clk`` from one root, each clock gate balanced inside the register tree,
leaf buffers at the six SRAM clock pins). 1.2 adds 14 gates, one for each
MAC lane's sample and one for each macro's address register, so it has 107
gates in place of 93. The macros' clocks are not gated: their six clock
buffers draw 0.117 mW, so a gate at the macros' busy rates would save at most
0.06 mW of cell power before the gates' own, while the macros' figure would
fall by about 8.8 mW as a view effect.

Layout settings that reach the cells' power were judged by the power check of
each try on the same workload (run 40): bigger sink clusters, edges of 35, 42
and 70 ps at the registers, denser placement, power recovery and power-priced
placement in the router, and a synthesis that prices power. None lowered the
figure, and several broke the routing or timing, so 1.2 keeps 1.0's settings
but one, the global route's start with five known overflows at lane B's
column edge.

Result and the goal
~~~~~~~~~~~~~~~~~~~

1.2's cells draw 12.78 mW (run 40), 5.7% under 1.1 and 0.58 mW over the goal.
A second set of gates (the scoring lanes' operands, the decide unit's best
scores, the file's read addresses, and the control unit's return word and drop
count) saved 0.17 mW on the registers that it gated, but its seven gates added
0.08 mW of tree and the layout moved the rest, so the cells drew 12.83 mW and
the set was not kept. What is left is clocked work: 2,500 register clocks a
cycle at 1.4 uW each, and the multipliers, whose inputs change in every cycle.
A further cut needs a change to the MAC lanes' or scoring lanes' product stage,
the two stages that set the clock, and is not part of 1.2.

Readout-like workload
~~~~~~~~~~~~~~~~~~~~~

The locked workload draws its matrices, weights and integrals over their whole
ranges and drives random data on the stream between beats, so its data
activity is close to the worst case. To see what the block draws in a readout,
the readout testbench (``power/readout/readout_tb.sv``) feeds it data of the
kind that a feedline gives. It reuses the locked bench's reference model,
stimulus and ring-frame packages, checks every decision word, ``dec_final``
and the final-word latency against the model and the status registers after
the run, and runs unchanged on the copies of 1.1 and 1.2. Its power is a study, to which no goal
or limit applies.

Each window prepares every tone in state 0 or 1 with equal odds, drawn once for
the window. A stride's integrals are the prepared state points as the
feedline's crosstalk mixes them, with Gaussian noise added, rounded and clipped
to signed 16 bits. The matrix undoes the crosstalk, so the corrected quadratures
scatter about the state points. Every figure below is assumed. None is taken
from a published measurement.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Value
   * - State 0 of tone t
     - Amplitude 10,000 counts at 20 + 45t degrees
   * - State 1 of tone t
     - Amplitude 8,000 counts, 40 degrees beyond state 0
   * - Separation of the two state points
     - 6,437 counts
   * - Noise
     - Independent on every quadrature of every stride, sigma 4,291 counts
   * - Separation to noise
     - 1.5 for one stride, 6.0 for a window of 16 strides
   * - Matrix diagonal
     - 1024 (1 + g), g uniform within 2%, so 1,004 to 1,044
   * - Matrix terms on the neighbouring tones' four quadratures
     - Magnitude uniform from 1% to 4% of 1024 (10 to 41), either sign
   * - Other matrix terms
     - 0, the tone's own other quadrature included
   * - Matrices
     - One matrix for all 16 strides
   * - Integral means
     - Solved so that the matrix gives the state points exactly
   * - Windows
     - 16 back-to-back windows of 16 strides (index 0 to 15, TLAST on 15), one
       beat every 32 cycles, 256 strides
   * - Stream between beats
     - ``s_axis_tvalid`` low, data, index and TLAST held
   * - Ring during the workload
     - Idle words of 0
   * - Random numbers
     - The bench's own generator (splitmix64), seed 1 unless ``+seed=N`` is
       given, so the data do not follow the simulator's seed

The weights and biases of stride n score each hypothesis by its log-likelihood
for the running sums of strides 0 to n, at 64 score units to a nat. With the
same noise on every quadrature this is linear in the sums. Let mu be the state
point that hypothesis h sets for the quadrature of operand k, and sigma the
noise. Then:

- Weight k is 64 x 1024 x mu / sigma^2, rounded, and lies within 33. Operands
  that repeat an entry at a band edge have no state point and get weight 0.
- The bias is 0.5 x (sum of the six weights) - 64 x (n + 1) x (sum of mu^2) /
  (2 sigma^2), rounded. It lies from -578 to -192 at stride 0 and from -8,398
  to -3,529 at stride 15. The first term adds half an operand step, since an
  operand is the running sum shifted right by 10 and so rounded down.

A tone's confidence is then 64 times the log-likelihood ratio of its decision,
and saturates at 255, about 4 nats. With the separation to noise above, the
assignment fidelity expected of an ideal discriminant is as follows. The bench
prints the fidelity that it sees after each stride count, as information.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Strides summed
     - Expected assignment fidelity
   * - 1
     - 77.3%
   * - 4
     - 93.3%
   * - 8
     - 98.3%
   * - 16
     - 99.87%

``make power-readout-bench`` runs the bench on the RTL of both copies, and
``make power-readout-case`` shows that it fails when the model is given one
integral that the block does not get. ``make power-readout-study`` runs the
sign-off's power check of both routed layouts under this workload side by side,
with ``power/readout/study_1_1.toml`` and ``study_1_2.toml``, and groups each
instance table by unit. Set ``BUILD`` to read a release's build. ``make
power-readout-toggles`` gives the toggle rates per cycle of the stream inputs
and the lanes' registers under both workloads.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - ``func``
     - ``shift``
     - Drives
   * - ``clk``
     - 1.0 GHz, setup uncertainty 30 ps, hold 8 ps
     - 100 MHz
     - All core registers and all six SRAMs
   * - ``ring_clk``
     - 100 MHz, setup uncertainty 200 ps, hold 8 ps
     - 100 MHz
     - The ring agent and the ring side of the bridge

The two clocks are asynchronous. Setup must be met at SS (0.63 V, 100 C) with
5% OCV, and hold at SS and FF.

Resets
------

Each reset is asserted asynchronously at its port and enters each domain that
uses it through a reset synchronizer. The synchronizer has two flip-flops that
assert asynchronously and release synchronously, followed by two plain
flip-flops. The plain flip-flops make assertion follow a clock edge as well, so
the whole reset tree is timed as ordinary logic and no address or write enable
of an SRAM can change on both sides of one edge. All other registers use their
synchronized reset synchronously, which allows a scan flip-flop for each of them
(ASAP7 has no scan flip-flop with an asynchronous reset). In ``scan_mode`` the
synchronizer's output is the port ANDed with its last flip-flop, which full scan
puts on a chain: a low port resets the domain at once, and with the port high
the domain leaves reset only while that flip-flop holds 1, as the loaded pattern
sets it.

There are four synchronized resets:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Reset
     - Clock
     - Resets
   * - ``rst_n`` in the core domain
     - ``clk``
     - The core domain, except the core-side acknowledge and return word
   * - ``ring_rst_n`` in the ring domain
     - ``ring_clk``
     - The ring agent and the ring side of the bridge
   * - ``rst_n`` in the ring domain
     - ``ring_clk``
     - No register. The agent uses it to refuse frames and abandon a pending
       request while the core is in reset.
   * - ``ring_rst_n`` in the core domain
     - ``clk``
     - The core-side acknowledge and return word registers

The core-side acknowledge and return word are reset by the ring reset and not
by the core reset. The return word then stays unchanged while the ring side
samples it. What each reset alone does at the ports is specified in the Readout
discriminator interface, section Resets.

Crossings
---------

The only signals that cross between the domains are the bridge's request and
acknowledge levels, the held request and return words, and the resets.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Signal
     - Direction
     - Scheme
   * - Request level
     - ring to core
     - Two-flop synchronizer
   * - Request word (149 bits)
     - ring to core
     - Held while the request level is high and copied by the core after it
       sees the synchronized level
   * - Acknowledge level
     - core to ring
     - Two-flop synchronizer
   * - Return word (30 bits)
     - core to ring
     - Stable while acknowledge is high and sampled by the ring side after it
       sees the synchronized level
   * - ``rst_n``, ``ring_rst_n``
     - into each domain
     - Reset synchronizer

The core copies a request into core registers as soon as it sees the request
level, and a later ring reset cannot corrupt a request in progress. The ring
reset drops the request level but leaves the held request word as it is, which
keeps a copy taken during a ring reset whole. Each crossing path is constrained with
a maximum delay of one period of the destination clock, and its hold check is
cut.

Scan and clock gating
---------------------

The design has full scan with mux-D scan flip-flops. Seven chains run on
``clk`` and one on ``ring_clk``, and no chain crosses a domain. Scan flip-flops
are swapped in by synthesis and stitched by location after global placement.
``scan_en`` is distributed by a buffer tree. Each ``scan_out`` is ANDed with
``scan_en`` and is constant in ``func``. The ``shift`` mode holds
``scan_en`` and ``scan_mode`` at 1 and both resets inactive by case analysis.
The SRAM wrappers force the chip enables off while ``scan_en`` is high, and
shifting leaves the macros untouched.

Each register bank with a load enable is clocked through a ``clock_gate``,
which wraps ``ICGx1_ASAP7_75t_R`` with its SE input tied to ``scan_en``. These
banks are the capture and stride buffer registers, the lane pipelines, the row
result buffer, each file entry, the scoring lanes and the ring holding
registers.

Floorplan
---------

Outline
~~~~~~~

The outline is an L. The bounding box has a notch at its north-east corner,
which the feedline's demodulator fills. Two arms meet at the inner corner. The
weight arm runs the full height of the west side and holds the weight SRAMs.
The matrix arm runs the full width of the south side, below the notch, and holds
the matrix banks. The outline is sized from the frozen netlist by the rules in
this section and never grows.

Macro orientation
~~~~~~~~~~~~~~~~~

ASAP7 fins and gates run in one direction. All macros are therefore placed
upright, in orientation R0, MX, MY or R180, and none is turned by 90 degrees. Both
macros are 16.72 um wide and carry all their signal pins on M4 along one long
side. Upright, a ``fakeram_256x128`` stands 84 um tall and a ``fakeram_256x64``
42 um tall, and their pins face east or west. In R0 the read outputs take the
lower 37 um of the pin edge of a 256x128 and the lower 18 um of a 256x64, and
the write data, address and controls lie above them.

Each macro has a 1 um halo on the sides that face standard cells. Two macros
whose pin edges face each other share a channel of 8 um, whose rows hold only
the macros' read registers and the hold buffers at their inputs. The macros
block M1 to M4 only, and wires may cross them on M5 to M7. The rows keep a
margin of 0.54 um (two rows) inside the outline.

Arm thickness
~~~~~~~~~~~~~

An arm is as thick as its macros, channel, halo and strip need. The matrix arm
holds an upright matrix bank. The weight arm holds two macro columns, one for
each scoring lane, each with the lane's 256x64 under its 256x128 and a gap of
0.96 um between them, so that their supply bars keep apart. The two columns
face one channel. Each arm also holds a strip along its notch face.

A capture strip holds the 128 data registers of its face with their input and
hold buffers. Its 128 flip-flops fill 173 um of row, which is about two rows
along the face. The wires from the face to the inner corner need more room,
because 128 tracks at the 0.048-um pitch of M4 or M5 take about 6 um. The strip
is therefore made 8 um deep (estimate).

The west strip is wider. Above the inner corner the weight arm narrows to this
strip, and it carries the west face's capture and transport registers and
their wires south past the corner. At 12.1 um the first global route of this
outline overflowed by one vertical track at three places at the strip's foot
(run 09), so the west strip is 14 um.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Matrix arm (um)
     - Weight arm (um)
   * - Macros across the arm
     - 84
     - 2 x 16.72 = 33.44
   * - Channel
     -
     - 8
   * - Halo
     - 1
     - 1
   * - Strip along the notch face
     - 8
     - 14
   * - Row margins
     - 2 x 0.54 = 1.08
     - 2 x 0.54 = 1.08
   * - Least thickness
     - 94.08
     - 57.52
   * - Thickness used
     - 94.23 (whole rows)
     - 57.564 (whole sites)

A weight column is 84 + 0.96 + 42 = 126.96 um tall and stands at the north
edge, inside the row margin. The west edge below it carries the 74 decision pins at a step of 0.48 um
with 2 um free at each end, 39.04 um in all. With the halo and the two row
margins the box must therefore be at least 168.08 um tall.

Outline size
~~~~~~~~~~~~

The standard cells of the frozen netlist take 4,114 um2 after scan, and the
six macros 7,022 um2. A starting utilization of 54% therefore asks for an L of
20,622 um2, and a notch of 30% for a bounding box of 29,460 um2. For given arm
thicknesses these two areas fix the box. A thin weight arm gives a short, wide
box, so the floorplan script starts the weight arm at its least thickness and
widens it one site at a time until the box is tall enough for the column over
the decision pins. At 57.564 um the box is already 171.99 um tall, so the arm
stays at its least thickness. The box is then rounded to whole sites and rows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Outline
     - Size
   * - Bounding box, east-west by north-south
     - 171.45 x 171.99 um, 29,488 um2
   * - Notch
     - 113.886 x 77.76 um, 30.0% of the bounding box
   * - Area of the L
     - 20,632 um2, 54.0% starting utilization
   * - Inner corner
     - (57.564, 94.23) um from the south-west corner

The first outline, frozen at RTL freeze, was 167.40 x 197.10 um with a 27.2%
notch and 46.4% starting utilization. It kept all three weight columns side by
side in an 80-um arm above the inner corner, and no L of 54% could hold that arm
with a notch of 27% or more. Stacking each lane's pair in one column that runs
past the inner corner removes the third column and a channel, and the L then
meets both the utilization and the notch. The outline above replaces the first
one and is frozen from this change on. It is smaller in every direction that
counts for the chip (box 29,488 against 32,995 um2) and never grows after. The
RTL is unchanged (commit ``c64391c``).

Placement
~~~~~~~~~

::

           0                   57.6                                                        171.5 um
   172.0   +--------------------+
           | +------+  +------+ s|
           | |A wide|  |B wide| t|
           | | (MY) |c | (R0) | r|          notch (demodulator)
           | |      |h |      | i| <- tones 4 to 7, controls
           | |      |a |      | p|
   94.2    | |      |n |      |  +-----------------------------------------------------------+
           | +------+n +------+  | capture strip                                             | <- tones 0 to 3
           | +------+e +------+  | stride                                                    |
           | |A nar.|l |B nar.|file buffer    MAC lanes                      +----+  +----+  |
           | | (MY) |  | (R0) |fence                                       |bank|ch|bank|  |
   44.5    | +------+  +------+    |                                        | 0  |  | 1  |  |
           | scoring lanes A, B    |  write-back                            |R180|  | MX |  |
   dec_* ->| decide                |                                        +----+  +----+  |
       0   +------------------------------------------------------------------------------+
             ring_in, scan_in ...        clocks, resets, scan controls ...   ring_out, scan_out

The regions are placed along the data flow:

- The capture strips run along the two notch faces. Tones 0 to 3 enter on the
  south face. The stream's control bits and tones 4 to 7 enter on the west
  face, with the control bits next to the inner corner.
- The stride buffer and MAC lanes sit east of the inner corner, where the
  inputs of both faces meet.
- The two matrix banks stand upright in the south-east corner, bank 0 in R180
  and bank 1 in MX, so that their pin edges face one channel of 8 um between
  them and their read outputs lie at the top. Their read registers sit in the
  channel, which opens north below the capture strip, and the read data
  travels west to the lanes in the next stage.
- The weight columns stand at the north edge of the weight arm, inside its row
  margin, and reach down past the inner corner to 44.49 um. Lane A's column (MY) faces east and lane
  B's (R0) faces west, across one channel of 8 um. Both keep their read
  outputs at the bottom of each macro, so the 256x64's outputs sit at the
  channel's mouth and the 256x128's 43 to 80 um above it. The channel opens
  south toward the scoring lanes, which sit below the columns.
- The accumulator file is one fenced region against lane B's column, just
  south of the inner corner, with the scoring lanes to its south-west and the
  MAC lanes to its east.
- The decide unit and the decision registers sit in the south-west corner,
  next to the ``dec_*`` pins.
- The ring agent, the bridge and the reset synchronizers sit near the south
  edge, close to their pins.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 36

   * - Pins
     - Edge
     - Step (um)
     - Extent
   * - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``, ``s_axis_tdata[255:128]``
     - notch west face, M4
     - 0.48
     - 134 pins, 64.3 um from 2 um above the inner corner, on a 77.76-um face
   * - ``s_axis_tdata[127:0]``
     - notch south face, M5
     - 0.48
     - 128 pins, 61.0 um from 2 um east of the inner corner, on a 113.886-um face
   * - ``dec_valid``, ``dec_final``, ``dec_data``
     - west, M4
     - 0.48
     - 74 pins from 2.51 to 37.55 um (on M4 tracks), 5.9 um below the weight columns' halo
   * - ``ring_in``, ``scan_in``
     - south, M5
     - 0.48
     - West end
   * - ``ring_out``, ``scan_out``
     - south, M5
     - 0.48
     - East end, west of the matrix banks
   * - Clocks, resets, ``scan_en``, ``scan_mode``
     - south, M5
     - 4.0
     - Near the middle

A step of 0.48 um on both notch faces is ten tracks of M4 or M5. At 0.384 um a
global route of the first outline overflowed by one track beside the west
face's row. The pin order on each edge is given in the Integration notes,
section Pins.

Channels
~~~~~~~~

The matrix channel (8 x 84 um) holds the banks' 192 read registers and the hold
buffers of their 276 inputs. The weight channel (8 x 126.96 um) holds the four
weight macros' 384 read registers and the hold buffers of their 424 inputs.
The floorplan keeps room for five hold buffers (``BUFx2``) an input in each
channel by a partial placement blockage: 101 um2 in the matrix channel, which
caps its cells at 76%, and 155 um2 in the weight channel, at 75%.

The macros deliver up to 288 bits each cycle: 96 bits of one matrix bank and
96 bits for each scoring lane. Only the registers next to the macros sit in the
channels. The wires from them to the lanes run in the next stage, across the
macros on M5 to M7 where the channel is full.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layers
     - Use
   * - M1, M2
     - Rails along the standard-cell rows
   * - M5 to M7
     - Straps over the whole L, channels and strips included
   * - M8, M9
     - Mesh over the whole L
   * - M9
     - Block supply pins (``VDD``, ``VSS``)

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Layer
     - Width (um)
     - Pitch (um)
     - Note
   * - M5
     - 0.12
     - 2.16
     - At least two pairs in each 6-um channel row and six in the west strip.
       Over each macro a macro grid of seven M5 pairs lands on its M4 supply bars.
   * - M6
     - 0.288
     - 4.32
     - Joins the macro grids' M5 straps
   * - M7
     - 0.544
     - 10.8
     -
   * - M8, M9
     - 1.6
     - 21.6
     - Three pairs across the 57.6-um weight arm

Signals are routed on M1 to M7, and M8 and M9 carry power only. The static IR
drop must stay within 3% of the supply on each rail at the typical corner
(0.70 V, 25 C), which is 21 mV on ``VDD`` and 21 mV on ``VSS``. Because the
drops of the block and the chip add, the block keeps its own drop, measured
from its M9 pins, within half of that (1.5%, 10.5 mV), and leaves the other half
to the chip's grid up to those pins. The analysis adds 4 mW for each
``fakeram_256x128`` and 2.5 mW for each ``fakeram_256x64``, 21 mW for the six
macros. The logic's power comes from the activity of the sustained workload
run.

Sizes and margins
-----------------

Utilization is the standard-cell area after scan insertion plus the macro area,
over the area of the L. Physical-only cells (tap, filler and decap cells) are
not counted. The starting utilization is 54%.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Area of the frozen netlist
     - um2
   * - Standard cells after scan, about 26,500 placed cells
     - 4,114
   * - Four ``fakeram_256x128`` at 16.72 x 84 um
     - 5,618
   * - Two ``fakeram_256x64`` at 16.72 x 42 um
     - 1,404
   * - Cells and macros
     - 11,136
   * - Area of the L at 54%
     - 20,622

The plan first assumed about 50,000 placed cells and 6,500 um2. Synthesis of
the frozen RTL at L = 8 gives about 24,000 cells and, with scan and buffering,
about 26,500 placed cells. The eight MAC lanes and the twelve scoring
multipliers take most of them, and there are about 5,600 flip-flops. Scan
chains are then about 760 flip-flops long in the core domain and 250 in the
ring domain, and one load at 100 MHz takes about 7.6 us.

The placeable area is the rows of the L outside the macros, their halos and
the row margins, 12,476 um2. The standard cells fill about 35% of it. The
file's fence may take at most 12% of it, 1,498 um2. The file's cells need
448 um2, and its fence at 45% density takes 997 um2, 8.0% of the rows.

Each channel keeps room for five hold buffers an input, beside its read
registers. The matrix channel's 192 read registers (``SDFHx1``, 0.36 um2) and
1,380 hold buffers (``BUFx2``, 0.073 um2) need about 171 um2, 34% of its rows
between the halos. The weight channel's 384 read registers and 2,120 hold
buffers need about 294 um2, 39% of its rows.

Stage budget
~~~~~~~~~~~~

Each pipeline stage has about 750 ps of logic and wire at SS, derived from the
period as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item at SS, 0.63 V, 100 C
     - ps
   * - Clock period
     - 1,000
   * - Setup uncertainty
     - -30
   * - Scan flip-flop clock to output (105 to 125)
     - -125
   * - Scan flip-flop setup
     - -40
   * - 5% OCV on the unshared clock path, about 250 ps on each side (estimate)
     - -25
   * - Left for logic and wire, derated
     - 780
   * - The same before the 5% late derate on the data path
     - 743
   * - Budget per stage
     - about 750

A 16 x 12 multiply with its accumulate does not fit in one stage at SS, so each
multiplier has two stages. A macro's clock to output is 218 ps in its typical
view, 240 ps with the 10% derate, which leaves about 665 ps for the wire to the
read register beside the macro.

The port budgets leave the following time inside the block, counted from the
mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Path
     - External budget
     - Left inside the block at SS
   * - Stream input to capture register
     - 350 ps
     - about 580 ps after uncertainty and setup
   * - Decision register to ``dec_*``
     - 500 ps, 10 fF
     - about 345 ps after uncertainty and clock to output
   * - Ring ports
     - 4.5 ns
     - about 5.3 ns
   * - Every port in ``shift``
     - 4.5 ns
     - about 5.3 ns

The stream and decision paths are the tight ones, which is why the capture
registers sit in strips at the notch faces and the decision registers at the
west edge.

SLVT cells may be at most 35% of the instances. LVT and RVT are free. The cap
is expected to bind on the multiplier paths at SS.

Estimates and measured results
------------------------------

All figures in this plan are estimates from the budgets or from the macros'
abstracts and typical-only timing views. Measured figures are kept in the run
records, and the outline follows the first synthesis as described under
Floorplan.
