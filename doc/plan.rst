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
  issued its last read of entry r. At L = 8 the schedule keeps at least 23
  cycles between the two, so the RTL has no stall for it, and an assertion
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
synchronizer passes the port straight through and the tester controls reset.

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
north arm runs up the west side beside the notch and holds the weight SRAMs.
The east arm runs along the south side below the notch and holds the matrix
banks. The outline is resized from the first synthesis by the rules in this
section, frozen at RTL freeze, and never grows after that.

Macro orientation
~~~~~~~~~~~~~~~~~

ASAP7 fins and gates run in one direction. All macros are therefore placed
upright, in orientation R0, MX, MY or R180, and none is turned by 90 degrees. Both
macros are 16.72 um wide and carry all their signal pins on M4 along one long
side. Upright, a ``fakeram_256x128`` stands 84 um tall and a ``fakeram_256x64``
42 um tall, and their pins face east or west.

Each macro has a 1 um halo on the sides that face standard cells. Two macros
whose pin edges face each other share a channel of 8 um, whose rows hold only
the macros' read registers and the hold buffers at their inputs. The macros
block M1 to M4 only, and wires may cross them on M5 to M7. The rows keep a
margin of 0.54 um (two rows) inside the outline.

Arm thickness
~~~~~~~~~~~~~

The east arm must hold an upright matrix bank, its halo and the capture strip
along the notch's south face. The north arm must hold three macro columns side
by side with their two channels, a halo and the capture strip along the notch's
west face.

A capture strip holds the 128 data registers of its face with their input and
hold buffers. Its 128 flip-flops fill 173 um of row, which is about two rows
along the face. The wires from the face to the inner corner need more room,
because 128 tracks at the 0.048-um pitch of M4 or M5 take about 6 um. The strip
is therefore made 8 um deep (estimate).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - East arm (um)
     - North arm (um)
   * - Macros across the arm
     - 84
     - 3 x 16.72 = 50.16
   * - Channels
     - 
     - 2 x 8 = 16
   * - Halo
     - 1
     - 1
   * - Capture strip
     - 8
     - 8
   * - Row margins
     - 2 x 0.54 = 1.08
     - 2 x 0.54 = 1.08
   * - Least thickness
     - 94.08
     - 76.24
   * - Thickness used
     - 94.23 (whole rows)
     - 80

The north arm is kept at 80 um or more so that the weight columns keep some
room beside the strip. The notch may lie between 27% and 33% of the bounding
box. The outline is solved at 30% first and the notch is lowered until the
arms fit, but never below 27%.

The outline was frozen at RTL freeze (commit ``c64391c``) from the frozen
netlist. Its standard cells take 4,114 um2 after scan, and with the macros'
7,022 um2 a starting utilization of 54% asks for an L of 20,624 um2. With arms
of 80.03 um and 94.23 um, an L that small leaves a notch of only about 21.5% of
the bounding box, which is less than the demodulator needs. The outline is
therefore the smallest L with these arms and a 27% notch, and the starting
utilization is 46.4%. This miss is listed as an open item in the sign-off's
pending list.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Frozen outline
     - Size
   * - Bounding box, east-west by north-south
     - 167.40 x 197.10 um
   * - Notch
     - 87.372 x 102.870 um, 27.2% of the bounding box
   * - Area of the L
     - 24,007 um2, 46.4% starting utilization
   * - Inner corner
     - (80.03, 94.23) um from the south-west corner

Placement
~~~~~~~~~

::

          0                                       80                                    167.4 um
   197.1  +----------------------------------------+
          |  +------+    +--------+    +------+   s|
          |  |A wide| ch |B narrow| ch |B wide|   t|
          |  | (MY) | A  |  (MY)  | B  | (R0) |   r|      notch (demodulator)
          |  |      |    +--------+    |      |   i|
          |  |      |    |A narrow|    |      |   p| <- tones 4 to 7, controls
          |  |      |    |  (R0)  |    |      |    |
          |  +------+    +--------+    +------+    |
          |                                        |
          |    scoring lane A    scoring lane B    |
   94.23  |                                        +----------------------------------------+
          |                                        | capture strip                          | <- tones 0 to 3
          |  decide                       file     | stride     MAC          +----+  +----+ |
          |  (dec_* pins)                          | buffer     lanes        |bank|ch|bank| |
          |                                        |                         | 0  |  | 1  | |
          |      ring agent, bridge                |                         |R180|  | MX | |
          |                                        |                         +----+  +----+ |
       0  +----------------------------------------+----------------------------------------+
            ring_in, scan_in ...     clocks, resets, scan controls ...   ring_out, scan_out

The regions are placed along the data flow:

- The capture strips run along the two notch faces. Tones 0 to 3 enter on the
  south face. The stream's control bits and tones 4 to 7 enter on the west
  face, with the control bits next to the inner corner.
- The stride buffer and MAC lanes sit at the inner corner, where the inputs of
  both faces meet.
- The two matrix banks stand upright in the south-east corner, bank 0 in R180
  and bank 1 in MX, so that their pin edges face one channel of 8 um between
  them and their read outputs lie at the top. Their read registers sit in the
  channel, which opens north below the capture strip, and the read data
  travels west to the lanes in the next stage.
- The weight SRAMs stand upright at the north edge in three columns. Lane A's
  wide macro (MY) and lane B's wide macro (R0) form the outer columns. The two
  256x64 macros are stacked in the middle column, lane A's (R0) below lane B's
  (MY). Each lane's channel lies between its wide and its narrow macro, with
  the read outputs at the bottom, and opens south toward the scoring lanes.
- The accumulator file is one fenced region just west of the inner corner,
  between the scoring lanes and the MAC lanes.
- The decide unit and the decision registers sit at the west edge, next to the
  ``dec_*`` pins.
- The ring agent, the bridge and the reset synchronizers sit near the south
  edge, close to their pins.

The decision outputs leave on the west edge. Ring, scan, reset and clock pins
are on the south edge, with the clock pins near its middle. The pin order on
each edge is given in the Integration notes, section Pins.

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
     - Straps. The M5 straps also land on the macros' M4 supply stripes, so
       their pitch must stay below the macro width of 16.72 um.
   * - M8, M9
     - Mesh over the whole L
   * - M9
     - Block supply pins (``VDD``, ``VSS``)

Signals are routed on M1 to M7, and M8 and M9 carry power only. The static IR
drop must stay within 3% of the supply on each rail at the typical corner
(0.70 V, 25 C), which is 21 mV on ``VDD`` and 21 mV on ``VSS``, measured from
the block's M9 pins. The analysis adds 4 mW for each ``fakeram_256x128`` and
2.5 mW for each ``fakeram_256x64``, 21 mW for the six macros. The logic's power
comes from the activity of the sustained workload run.

Sizes and margins
-----------------

Utilization is the standard-cell area after scan insertion plus the macro area,
over the area of the L. Physical-only cells (tap, filler and decap cells) are
not counted. The starting utilization is 54%.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Area (estimate from the budgets)
     - um2
   * - Standard cells after scan, about 50,000 placed cells
     - about 6,500
   * - Four ``fakeram_256x128`` at 16.72 x 84 um
     - 5,618
   * - Two ``fakeram_256x64`` at 16.72 x 42 um
     - 1,404
   * - Cells and macros
     - 13,522
   * - Area of the L at 54%
     - 25,040

Synthesis is expected to give 35,000 to 45,000 cells at L = 8. The eight MAC
lanes take about 8,000, the twelve scoring multipliers about 7,000 and the file
about 4,000, with about 5,500 flip-flops in all. Scan chains are then about 750
flip-flops long in the core domain and about 230 in the ring domain. One
load at 100 MHz then takes about 7.5 us. These are estimates.

The placeable area is the L minus the macros, their halos and the row margins,
about 16,600 um2. The standard cells fill about 39% of it. The file's fence may
take at most 12% of it, about 2,000 um2. The file's cells are expected to need
about 520 um2, and its fence about 870 um2 at 60% density (estimate).

A channel of 8 x 84 um holds the read registers and input hold buffers of the
macros beside it. Each macro keeps room for about five hold buffers per input.
For the matrix channel this is 192 read registers and about 1,380 hold buffers,
about 150 um2 or 22% of the channel.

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
