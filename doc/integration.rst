Integration notes
=================

The readout discriminator serves one feedline of eight tones. You place it 12
times, once per feedline, from the same views and without change. Each copy is
a slice, and its feedline's demodulator sits in the slice's notch. The slices
are numbered 0 to 11 in ring order. Nothing in a slice depends on its number,
because a ring frame finds its slice by hop count.

Which level for which slot
--------------------------

Take the level that matches the feedline's core clock. The feedline row is
built from releases 1.1 and 2.1. No slot takes release 1.2 while its power goal
is open.

.. list-table::
   :header-rows: 1
   :widths: 28 26 12 34

   * - Slot kind
     - Level
     - Clock
     - Note
   * - One feedline at 1.0 GHz
     - Release 1.1 (``discriminator_1_1``)
     - 1.0 GHz
     - ECO on the routed layout of release 1.0, which is the layout beneath it
   * - One feedline at 1.25 GHz
     - Release 2.1 (``discriminator_2_1``)
     - 1.25 GHz
     - Metal-only ECO on the spare base of release 2.0
   * - Row of 12 feedlines at 1.0 GHz
     - ``feedline_row``
     - 1.0 GHz
     - Twelve 1.1 slices
   * - Row of 12 feedlines at 1.25 GHz
     - ``feedline_row_1250mhz``
     - 1.25 GHz
     - Twelve 2.1 slices
   * - None
     - Release 1.2 (``discriminator_1_2``)
     - 1.0 GHz
     - Not signed off while its power goal is open

Outline and notch
-----------------

The block is an L-shaped outline whose bounding box has a notch at its
north-east corner of about 30% of the box. The demodulator fills the notch and
abuts the block along the notch's two inner faces. The outline is frozen and
never grows. Its derivation is in the block plan, section Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - Bounding box, east-west by north-south
     - 171.45 x 171.99 um (29,488 um2)
   * - Notch
     - 113.886 x 77.76 um, 30.0% of the box
   * - Inner corner
     - (57.564, 94.23) um from the south-west corner
   * - Area of the L
     - 20,632 um2

Place all slices in orientation R0. The pin order below assumes that the
slices stand side by side in ring order, with slice k + 1 east of slice k. A
mirrored slice would reverse its pin order and move its notch. Like any macro
in ASAP7, the block must not be turned by 90 degrees. Leave a routing channel
along the west edge of each slice for its decision outputs, because the
neighbour to the west would otherwise cover those pins.

The abstract describes the bounding box, but its obstructions cover only the L,
so the notch is free for the demodulator. Over the L the block uses all layers
from M1 to M9, signals on M1 to M7 and its power mesh on M8 and M9. Route no
chip wires across it.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Edge
     - Pins in order
     - Layer
   * - South edge, west end, from west to east
     - ``ring_in[0]`` to ``ring_in[15]``, then ``scan_in[0]`` to ``scan_in[7]``
     - M5
   * - South edge, middle, from west to east
     - ``ring_rst_n``, ``ring_clk``, ``clk``, ``rst_n``, ``scan_en``,
       ``scan_mode``
     - M5
   * - South edge, east part just west of the matrix banks, from west to east
     - ``ring_out[0]`` to ``ring_out[15]``, then ``scan_out[0]`` to
       ``scan_out[7]``
     - M5
   * - West edge, from 2.51 to 37.55 um, below the weight columns, from south to north
     - ``dec_valid``, ``dec_final``, ``dec_data[0]`` to ``dec_data[71]``
     - M4
   * - Notch's south face, eastward from the inner corner
     - ``s_axis_tdata[0]`` to ``s_axis_tdata[127]``
     - M5
   * - Notch's west face, northward from the inner corner
     - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser[0]`` to
       ``s_axis_tuser[3]``, ``s_axis_tdata[128]`` to ``s_axis_tdata[255]``
     - M4
   * - Over the L
     - ``VDD`` and ``VSS`` straps
     - M9

The outputs of one slice carry the same order as the inputs of the next. The
ring and scan wires between neighbours therefore run in parallel along the
south side without crossing. The stream pins are packed next to the inner
corner, and the demodulator's outputs must line up with them. The abstract
gives the position of each pin.

Twelve slots
------------

The 12 slices stand side by side in ring order along the feedline row, all in
orientation R0, with slice k + 1 east of slice k. Each slice's south edge lies
on one line, so the ring and scan wires between neighbours run straight along
it. Leave a channel between neighbours for the decision outputs on each
slice's west edge, which the slice to the west would otherwise cover. The
notches all open to the north-east, where each feedline's demodulator sits.

::

     +------+       +------+       +------+               +------+
     |      | demod |      | demod |      | demod         |      | demod
     |      +-------+      +-------+      +-------+  ...  |      +-------+
     |  slice 0     |  slice 1     |  slice 2     |       |  slice 11    |
     +--------------+--------------+--------------+       +--------------+
   host -> ring_in  ring_out -> ring_in  ring_out -> ...         ring_out -> host

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Connection
     - Slice k pin (x, um)
     - Slice k + 1 pin (x, um)
     - Wire length
   * - ``ring_out[i]`` to ``ring_in[i]``
     - 114.924 + 0.48 i
     - 1.98 + 0.48 i
     - 58.51 um plus the channel
   * - ``scan_out[i]`` to ``scan_in[i]``
     - 122.604 + 0.48 i
     - 9.66 + 0.48 i
     - 58.51 um plus the channel

Every neighbour connection is the same straight wire of 58.51 um plus the
width of the channel between the slices, because the outputs of one slice lie
in the same order as the inputs of the next. With a 10-um channel the wire is
about 70 um long. Its delay is a few tens of picoseconds (estimate), well
inside the 4.5 ns that the ring and scan ports leave to the chip in each mode.

``make twelve-slots`` runs 12 copies of the block's RTL on one ring in this
order. Every copy is connected alike, with no parameter or tie-off of its
own. The host loads rows of all six macros and the 16 file entries of slices 0,
6 and 11, reads the entries back over the ring and compares every macro row of
all 12 slices with what was loaded. The ring has no read of an SRAM row, so
these rows are read from the macro models. A model of each slice's ring
register checks every word at every ``ring_out``, and the host checks that each
word returns 12 cycles after it left. The check then asserts ``ring_rst_n`` of
slice 6 alone while three frames pass it. The frame to slice 3 is executed, the
frame to slice 11 is cut and flagged there with ``frame_error``, and the frame
to slice 9 is lost. The other slices keep their SRAM contents, file entries,
return words and ring status, and slice 6 loses only its ring status and return
word. A second ring reset of slice 6 is followed by a FETCH whose header reaches
the slice in its first working cycle, and by a WRITE_ROW right behind it.
``make twelve-slots-case`` gives slices 6 and 7 the same position in the ring
and expects the check to fail. Both run in CI and after the sign-off. The
stream is idle in this check, and no core reset is applied.

Port budgets
------------

Each budget is the part of the cycle that the block leaves to the chip, counted
from the mean arrival of the block's clock at its port registers.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 36

   * - Ports
     - Mode
     - Budget
     - Driver and load
   * - ``s_axis_*``
     - ``func``
     - input, 0 to 350 ps
     - driven by ``BUFx2_ASAP7_75t_R``
   * - ``dec_*``
     - ``func``
     - output, 0 to 500 ps
     - 10 fF
   * - ``ring_in``, ``ring_out``
     - ``func``, ``shift``
     - 4.5 ns
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - Every port
     - ``shift``
     - 4.5 ns
     - ``BUFx2_ASAP7_75t_R``, 4 fF

The arcs of the block's Liberty include the insertion delay from ``clk`` and
``ring_clk`` to the port registers. Balance your clock trees so that the clock
reaches the block's port registers at the same time as the registers on the
other side of each port, which are the demodulator's launch registers and the
decoder's capture registers. The decoder is across the die, and the 500 ps after
``dec_*`` cover your whole path to it.

Register ring
-------------

Connect the ring as one chain through all slices:

- The host drives ``ring_in`` of slice 0.
- ``ring_out`` of slice k drives ``ring_in`` of slice k + 1, bit for bit.
- ``ring_out`` of slice 11 returns to the host.

All frames return to the host, which can compare what comes back with what it
sent. A frame sent with hop count k is executed by slice k. The frame
format, the check word and the status bits are specified in the Readout
discriminator interface, section Register ring.

Each slice adds one ``ring_clk`` cycle. A frame's first word returns 12 cycles
after it leaves the host. The path from slice k's ring register through
``ring_out``, the wire and ``ring_in`` to slice k + 1's ring register must fit
one ``ring_clk`` period. Time it at chip level with both slices' Liberty arcs
and the ``ring_clk`` skew between them, for setup and for hold.

Scan chains
-----------

Each slice has eight scan chains. Chains 0 to 6 shift on ``clk`` and chain 7 on
``ring_clk``. You can join the slices by connecting ``scan_out[i]`` of slice k
to ``scan_in[i]`` of slice k + 1, which gives eight chains through all 12
slices, or you can route each slice's chains to your test controller. Keep
chain 7 among the chains on ``ring_clk``.

In ``shift``, hold ``scan_en`` and ``scan_mode`` at 1 and both resets high, and
run both clocks at 100 MHz. Each ``scan_out`` is ANDed with ``scan_en``. It is
0 in ``func``, and a joined chain passes nothing between slices in normal
operation. Hold every ``scan_in`` at 0 in ``func``, as the block's constraints
assume. With ``scan_mode`` at 1 a low reset port resets its domains at once,
and with the port high a domain is out of reset only while its reset
synchronizer's last flip-flop, which is on a chain, holds 1: load 1 there in a
capture pattern that should run out of reset.
Shifting leaves the SRAMs untouched. The Liberty times ``scan_in`` and
``scan_out`` against their chain's clock, so your timer checks each join in
``shift`` (see Hand-off views).

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz in ``func``, and both at
100 MHz in ``shift``. The two clocks are asynchronous, and the block needs no
phase relation between them. The ring is a synchronous chain. Distribute one
``ring_clk`` to all 12 slices with a skew that the neighbour paths tolerate.
Each clock enters at its pin near the middle of the south edge.

``rst_n`` and ``ring_rst_n`` are active low. You may assert them at any time,
independently of each other and in any slice, because each slice synchronizes
them itself. Hold each low for at least 80 ns with both clocks running. After a
core reset the core waits 63 ``clk`` cycles (127 in release 2.0) before it
accepts a ring request, so that the ring side has seen the reset first. The outcomes hold at the clock
relations in the Readout discriminator interface, section Bridge clocks, which
allow no slower ``clk`` in ``func``. A core reset refuses ring requests to its slice, and a ring reset cuts the frames that
pass its slice. The Readout discriminator interface, section Resets, gives
each outcome.

Power
-----

The block's ``VDD`` and ``VSS`` pins are the straps of its M9 mesh across the
L. Feed them from above, with a bump or strap pitch that keeps your grid's drop
to the pins within your share of the limit.

The IR-drop limit is shared between the levels, because their drops add. The
block keeps its static drop, from its M9 pins to its cells, within half of the
3% limit, 1.5% (10.5 mV) on each rail, and leaves the other half to your grid up
to those pins. Sign-off feeds the block at every one of its M9 pins and judges
its drop against 1.5%: 1.1 reads 0.71% on ``VDD`` and 0.63% on ``VSS``, and 2.1
0.89% and 0.79%, at the workload (run 44 in the run records).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Power at the workload, TT (estimate)
     - One slice
     - 12 slices
   * - Total
     - 51.8 mW
     - 622 mW
   * - SRAM macros
     - 38.3 mW
     - 460 mW
   * - Leakage
     - 0.79 mW
     - 9.5 mW

The figures come from the sustained workload run (run 13) of the locked bench.
In that workload the matrix terms and the integrals are drawn uniformly over
their whole ranges (matrix terms between -2047 and 2047, integrals between
-32767 and 32767), and eight windows of 16 strides run back to back at the full
stride rate. Each tone's weights are drawn between -2047 and 2047, but in two
of the three record styles that the bench picks for a tone, its hypotheses
share all weights but one or all of them, with biases of at most 300 in size.
Every power figure here is therefore for near-worst data activity in the MAC
lanes, and the scoring lanes' weights change less often than fully random
weights would. The SRAM power is what their typical views and the stated 4 mW
for each 256x128 and 2.5 mW for each 256x64 give, so the totals are estimates.

The bench also drives new random data on the stream in every cycle between
beats, with ``s_axis_tvalid`` low. The power check's activity file of the
1.1 and 1.2 layouts (run 42, ``make power-readout-toggles``) gives these mean
toggle rates per ``clk`` cycle. The check's report gives no toggle rate, so they
are counted from that file.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Pins
     - Locked workload
     - Readout-like workload
   * - ``s_axis_tdata``
     - 0.494
     - 0.014
   * - MAC lane sample registers
     - 0.246
     - 0.255
   * - MAC lane coefficient registers
     - 0.495
     - 0.256
   * - MAC lane half products
     - 0.477
     - 0.251
   * - MAC lane row sums
     - 0.207
     - 0.069

For a readout of the kind that a feedline gives, the plan's readout-like
workload (section Power recovery, Readout-like workload) drives a crosstalk
matrix near the identity and integrals clustered about each tone's two state
points. Its figures are an analysis, to which no limit or goal applies, and
every magnitude in its data model is assumed. Under it the block draws about
3 mW less in the standard cells than at the locked workload. The locked
columns come from runs 39 and 41 and the readout-like ones from run 42.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Power, TT (estimate)
     - 1.1, locked
     - 1.1, readout-like
     - 1.2, locked
     - 1.2, readout-like
   * - Standard cells
     - 13.56 mW
     - 10.55 mW
     - 12.78 mW
     - 10.32 mW
   * - SRAM macros
     - 38.30 mW
     - 38.30 mW
     - 38.31 mW
     - 38.31 mW
   * - Total
     - 51.86 mW
     - 48.85 mW
     - 51.09 mW
     - 48.63 mW

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - ``discriminator.gds``, the layout merged with the standard cells. The
       SRAM macros have no layout in the kit and stay black boxes with their
       abstracts' pins, so you merge their layout at chip level.
   * - LEF abstract
     - ``discriminator.lef``, the bounding box, the pins, the M9 supply pins
       and obstructions on M1 to M9 over the L only, leaving the notch free
   * - Liberty
     - ``discriminator_SS.lib``, ``discriminator_TT.lib`` and
       ``discriminator_FF.lib``, each written with its corner alone, with the
       functional arcs and the scan ports' arcs
   * - Netlist
     - ``discriminator.v``, the final netlist after scan insertion, layout and
       the ECO
   * - SPEF
     - ``discriminator_SS.spef``, ``discriminator_TT.spef`` and
       ``discriminator_FF.spef``, the sign-off's parasitics of the signed-off
       layout. The kit has one set of extraction rules, so the three hold the
       same values.
   * - SDC
     - ``discriminator_func.sdc`` and ``discriminator_shift.sdc``, one
       resolved constraint set for each mode
   * - Outline
     - ``discriminator_outline.def``, the rectilinear DIEAREA of the L with
       all pins, and nothing else
   * - File report
     - ``discriminator_file_report.txt``, the accumulator file's fence and its
       share of the placeable area, the file's cells inside and outside it and
       their contiguity, and the worst setup and hold slack of each of its ten
       ports at SS and FF with its endpoint count, on the sign-off's parasitics

``make views`` writes them to ``build/discriminator/handoff/`` from the
signed-off layout, and ``make signoff`` runs it after the sign-off. The view
check reads the abstract, the outline and the three Liberty files back and
compares their pins with the netlist's ports. The Liberty
models include the block's own 5% OCV and the SRAMs' 10% derate, so do not
derate the block's arcs again at chip level. The technology LEF has no overlap
layer, so a chip-level placer sees only the bounding box and takes the
demodulator in the notch as an overlap. Place the demodulator with that
overlap allowed. The abstract's obstructions cover the L only, on M1 to M9,
so the notch carries none, and the outline DEF gives the L itself for a
placer or a check that reads a rectilinear outline.

The SRAM macros have typical-only timing views, which the block derates by 10%.
Liberty arcs that pass an SRAM therefore rest on an estimate.

The views' SPEF files are the parasitics that sign-off extracted from the
signed-off layout and timed, handed off as they are, and every Liberty arc is
written from them, each corner in a session of its own. No value is edited
after the model writer. The sessions leave out the ports' driving cells, so
that the models do not count them, and read within 0.5 ps of sign-off: on 1.1
+34.8 ps of setup at SS and +7.8 ps of hold at FF, where sign-off reads
+35.3 ps and +8.1 ps, and on 2.1 +19.6 ps and +6.7 ps, where sign-off reads
+19.6 ps and +6.7 ps (run 44). That difference was not traced further. Chip
timing on the views therefore sees the block's paths as sign-off timed them,
within that half picosecond either way. The minimum period of ``clk`` at SS is
965.2 ps in 1.1's Liberty and 780.4 ps in 2.1's.

Every release's Liberty (1.0, 1.1, 2.0 and 2.1) has arcs on the scan ports as
well, written from the same signed-off layouts. The functional constraints
hold ``scan_in`` at 0 and gate ``scan_out`` with ``scan_en``, so a second
session of each corner times the ``shift`` mode on the same parasitics, and a
third frees ``scan_en``. Their models give these pins, and all other pins are
the functional model's:

- ``scan_in[i]``: setup and hold against its chain's clock (``clk`` for
  chains 0 to 6, ``ring_clk`` for chain 7)
- ``scan_out[i]``: clock to output from its chain's clock
- ``scan_en``: setup and hold against both clocks

The view check asks for each of these arcs and for no arc from another
chain's clock. The Liberty cannot show that ``scan_out`` is 0 in ``func``, so
hold it there by case analysis, as the row's functional constraints do.

Release 1.1
-----------

Release 1.1 reports confidence 0 for a tone whose running sums have clipped,
which the QEC decoder already reads as a decision of no weight. The decision
bit, the word's layout, the ring and its registers, the rate and the latency
bound are those of 1.0. The Readout discriminator interface, section
Arithmetic, gives the rule.

1.1 is an ECO on the routed 1.0 layout and keeps its outline, pins, pin order,
placement and clock tree. It adds 279 cells (29 scan flops and 250 gates),
removes 64 gates and moves or resizes no 1.0 cell. The 16 flags sit in the
accumulator file's fence. The new flops are stitched into the core chains next
to their neighbours, so chains 0 to 3 grow from 762, 763, 763 and 762 flops to
770, 772, 769 and 768, and the chain ports and their order do not change. Allow
for the longer chains in your test program. Its views are written the same way into
``build/discriminator_1_1/handoff/``. ``make eco-views-same`` compares them with
1.0's and finds the same abstract size, the same pins with the same shapes, the
same die area and the same pin places, so each slot takes the 1.1 views without
change. The obstructions and wiring inside the L differ, and the Liberty arcs
may differ by a few picoseconds. Take the 1.1 views as a whole, and do not mix
them with 1.0's.

Release 1.2, power recovery
---------------------------

Release 1.2 has 1.1's function, clocks, ports, pin places and abstract, and is
synthesized and laid out again for less power in the standard cells. Its views
are written into ``build/discriminator_1_2/handoff/``, and
``make power-views-same`` finds the same abstract size, pins, pin shapes, die
area and pin places as 1.0's, so 1.2's views fit any slot that takes 1.1.
No slot takes 1.2 while its power goal is open. As with 1.1, take its views as
a whole.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Power at the workload, TT (estimate)
     - 1.1, one slice
     - 1.2, one slice
     - 1.1, 12 slices
     - 1.2, 12 slices
   * - Standard cells
     - 13.56 mW
     - 12.78 mW
     - 163 mW
     - 153 mW
   * - SRAM macros
     - 38.30 mW
     - 38.30 mW
     - 460 mW
     - 460 mW
   * - Total
     - 51.86 mW
     - 51.08 mW
     - 622 mW
     - 613 mW

The figures come from the power check of each level at the locked workload
(runs 39 and 40), with the near-worst data activity given under Power. 1.2
gates no macro clock, so its macros draw what 1.1's draw. 1.2 misses its goal
of 12.2 mW in the cells and is not signed off (see the Release notes, section
Release 1.2).

Under the readout-like workload given under Power, 1.2 saves 0.23 mW in the
cells against 1.1, not 0.78 mW (run 42). Its clock tree, sample gate and
address gates save as much as at the locked workload, but its shared row
adder switches its start operand between the lane's two row sums in every
cycle, while 1.1's adders hold their sums when the product is zero, as most
products of a near-identity matrix are.

Release 2.0, the 1.25 GHz grade
-------------------------------

Release 2.0 runs 1.1's function with ``clk`` at 1.25 GHz (0.8 ns) for the
faster QEC controller's feedlines. It is a new netlist and layout, not an ECO,
in the same L outline, pins, pin order and macro places, and its views are
written the same way into ``build/discriminator_1250mhz/handoff/``.
``make grade-views-same`` finds the same abstract size, the same pins with the
same shapes, the same die area and the same pin places as 1.0's (run 25), so
the faster controller's 12 slots take the grade's views with the same
abstract. Its Liberty views carry the 0.8 ns arcs: take the grade's views as a
whole, and mix them with no other release's.

What the faster slots need:

- ``clk`` at 0.8 ns in ``func``, with the same 30 ps setup and 8 ps hold
  uncertainty; ``ring_clk`` and the ``shift`` mode stay at 10 ns. The port
  budgets are the same in ns (stream inputs 350 ps, decisions 500 ps, ring
  4.5 ns), so they take larger shares of the period: keep the demodulator's
  and the decoder's sides within them.
- After a core reset the core waits 127 ``clk`` cycles (101.6 ns) before it
  accepts a ring request. The hold-off must outlast the ring side's drop of an
  abandoned request, five ring cycles, plus the request synchronizer's two
  cycles: at least 5 x f(clk) / f(ring_clk) + 2 cycles, 64.5 at 1.25 GHz and
  100 MHz. The 127 cycles hold for a ``clk`` up to about 24 times
  ``ring_clk``'s rate; a slower ring clock than that breaks the reset outcomes
  of the Readout discriminator interface, section Resets.
- The decision word follows the final beat of a window by at most 80 cycles,
  64 ns, against the bound of 88 cycles (70.4 ns); a stride takes 32 cycles,
  25.6 ns (run 26).
- Power at the workload is 65.6 mW at TT for one slice, 787 mW for twelve, with
  the SRAMs taken at 5.0 mW for each 256x128 and 3.125 mW for each 256x64, 1.25
  times 1.0's, since they make the same accesses a cycle. The workload and its
  near-worst data activity are those given under Power. The static drop from
  the block's M9 pins is 0.92% on ``VDD`` and 0.78% on ``VSS``, within the
  block's half of the 3% limit (run 25).
- Scan: eight chains as in 1.0, 767 flops on each core chain and 250 on the
  ring chain (run 25). The chain ports and their order do not change.

Release 2.1, the tone mask
--------------------------

Release 2.1 is the 1.25 GHz grade with a tone mask, so that the decoder gives
parked qubits no weight. Set bit t of TONE_MASK (register address 2) to erase
tone t in every word: its confidence reads 0 and its decision bit is kept, as
for a tone erased by a clipped sum. Everything else is 2.0's, at the same
clocks, budgets and port timing, and a block whose mask is never written
behaves as 2.0.

Using the mask:

- Write TONE_MASK with a WRITE_REG to address 2, bits 7:0 of the value, and
  read it back with a READ_REG. Addresses 3 and up still read 0 and ignore
  writes, in every release.
- The mask is configuration, like the SRAM rows. A core reset alone or a ring
  reset alone keeps it, so you need not write it again after either. It is
  cleared only while both resets are asserted together, as at power-up. A
  ring reset whose port rises at least three ``clk`` cycles before ``rst_n``
  falls, or the reverse, keeps it; closer resets may clear it.
- Write it between windows where you can. A write during traffic takes effect
  tone by tone: each word takes the old mask for its lower tones and the new
  mask for the rest, as the Readout discriminator interface gives under Tone
  mask writes. Every word whose previous word left at least two cycles after
  the write was executed takes the new mask for all its tones.

Release 2.1 is a metal-only change of the grade's spare-cell base
(``discriminator_1250mhz_spares``), whose base layers are signed off in their
own right and checked against the digest in ``mask/base_digest.txt``. The ECO
uses 75 of the base's 468 spare cells and changes the masks of M1 to M7 and V1
to V6. The base's cells, fill, pins, outline and clock tree, and V7 to V9, M8,
M9 and the grid, are unchanged. The views in
``build/discriminator_2_1/handoff/`` have the same abstract as 1.0's, so the
faster controller's 12 slots take 2.1 as they take 2.0. Take 2.1's views as a
whole, since its Liberty arcs are its own.

Release 2.2, the feedline row
-----------------------------

Release 2.2 delivers the feedline row, the 12 slices of one row of feedlines
placed and wired as one block above the slice. You place the row once instead
of placing 12 slices. It comes at two levels, ``feedline_row`` with release
1.1's slices at 1.0 GHz and ``feedline_row_1250mhz`` with release 2.1's
slices at 1.25 GHz, and both share one layout. The slices inside are the
released ones, unchanged. The derivation of the row's floorplan is in the block
plan, section Feedline row (release 2.2).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View in ``build/feedline_row``
     - Content
   * - ``6_final.def``
     - The routed row, shared by both levels: the comb outline as a
       rectilinear DIEAREA, the slices, the row's cells, wires and grid, all
       ports and the supply pins
   * - ``6_final.v``
     - The row's netlist, the slices as instances of ``discriminator`` and the
       row's buffers, without tap and filler cells
   * - ``feedline_row.gds``
     - The row merged with release 1.1's slice layout
   * - ``feedline_row_1250mhz.gds``
     - The row merged with release 2.1's slice layout

Both GDS files keep one copy of each kit cell, and the slice's other cells as
released. The SRAM macros stay black boxes, as in the slice's GDS. The
slice instances take their release's hand-off views (abstract, Liberty and
netlist). This release writes no abstract or Liberty of the row itself.

Placing the row
~~~~~~~~~~~~~~~

The row is 2,331.45 x 180.63 um (421,130 um2 of bounding box). Its outline is
a comb of 50 corners: a south margin of 8.64 um under all slices, a channel
west of every slice, and the slices' L's. The slices stand at a pitch of
194.4 um, slice k from x = 21.6 + 194.4 k um, with their south edges at
y = 8.64 um. Each slice's notch (113.886 x 77.76 um, from y = 102.87 um to the
north edge) lies outside the row and opens to the north, and slice 11's also to
the east. Place each demodulator in its slice's notch, against the notch's two
inner faces, where its stream outputs meet the row's stream ports. The slices
obstruct M1 to M9, the margin carries the row's grid on M1 to M9, and the
channels carry the decision wires on M2 to M7, so route no chip wires across
the comb.

The row's ``VDD`` and ``VSS`` pins are the slices' 192 M9 straps, 1.6 um
wide, 16 for each slice in pairs every 21.6 um, each carried from the row's
south edge up its whole length. Feed them from above as you would feed a
slice. The row keeps its static drop, from those pins, within 0.75%
on each rail. With the slice's 1.5% that leaves 0.75% (5.25 mV at 0.70 V) for
your grid down to the row's pins. The row's IR check leaves out the
demodulators' power, which the specification does not give.

Every port except the stream ports is on M5 on the south edge. The clock
ports and the scan controls sit together in the middle of the edge. Each clock
enters the row at its one port and reaches the twelve slices through the
row's balanced tree, about 496 ps (``clk``) and 504 ps (``ring_clk``) at
SS as the tree builder gives them (run 44). The decision ports of slice k lie under the channel west of slice k, and
each slice's resets lie under its reset pins. The ring and scan ends are
under slice 0's inputs and slice 11's outputs, and the ring and the eight scan
chains run through all 12 slices inside the row. The stream ports lie on the
slices' pins in the notch faces, with no buffer of the row's, since the
slice's input buffer serves each of them.

Row ports
~~~~~~~~~

Slice k's ports are at the same offsets of each packed bus: bits 256k to
256k + 255 of ``s_axis_tdata``, 4k to 4k + 3 of ``s_axis_tuser``, 72k to
72k + 71 of ``dec_data``, and bit k of the one-bit signals. Each budget counts
from the mean arrival of the clock at the slice's port registers, as for the
slice alone, which is the row's arrival at slice k's clock pin plus the
slice's own insertion (about 680 ps after the ``clk`` port at SS with 2.1's
slices, run 44). Balance the demodulators' and the decoder's clocks to that instant.
The row's constraints assume a ``BUFx2_ASAP7_75t_R`` driving every input, 4 fF
on every output and 10 fF on ``dec_*``.

.. list-table::
   :header-rows: 1
   :widths: 17 8 6 8 25 16 20

   * - Port
     - Width
     - Dir
     - Per
     - Edge and layer
     - Clock
     - Budget
   * - ``clk``
     - 1
     - in
     - row
     - South, middle, M5
     -
     - Root of the row's tree
   * - ``ring_clk``
     - 1
     - in
     - row
     - South, middle, M5
     -
     - Root of the row's tree
   * - ``scan_en``, ``scan_mode``
     - 1 each
     - in
     - row
     - South, middle, M5
     -
     - 0 in ``func``, 1 in ``shift``
   * - ``rst_n``, ``ring_rst_n``
     - 12 each
     - in
     - slice
     - South, under slice k's reset pins, M5
     - async
     - One ``clk`` period to the slice pin; high in ``shift``
   * - ``ring_in``
     - 16
     - in
     - row
     - South, under slice 0's inputs, M5
     - ``ring_clk``, slice 0
     - 4.5 ns
   * - ``ring_out``
     - 16
     - out
     - row
     - South, under slice 11's outputs, M5
     - ``ring_clk``, slice 11
     - 4.5 ns
   * - ``scan_in``
     - 8
     - in
     - row
     - South, under slice 0's inputs, M5
     - Chains 0 to 6 ``clk``, chain 7 ``ring_clk``, slice 0
     - 4.5 ns in ``shift``, 0 in ``func``
   * - ``scan_out``
     - 8
     - out
     - row
     - South, under slice 11's outputs, M5
     - As ``scan_in``, slice 11
     - 4.5 ns in ``shift``, 0 in ``func``
   * - ``s_axis_tdata``
     - 3,072
     - in
     - slice
     - Notch of slice k on its pins: bits 0 to 127 of the slice on the south
       face, M5, bits 128 to 255 on the west face, M4
     - ``clk``, slice k
     - 350 ps in ``func``, 4.5 ns in ``shift``
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - 12 each
     - in
     - slice
     - Notch of slice k, west face, M4
     - ``clk``, slice k
     - 350 ps in ``func``, 4.5 ns in ``shift``
   * - ``s_axis_tuser``
     - 48
     - in
     - slice
     - Notch of slice k, west face, M4
     - ``clk``, slice k
     - 350 ps in ``func``, 4.5 ns in ``shift``
   * - ``dec_valid``, ``dec_final``
     - 12 each
     - out
     - slice
     - South, under the channel west of slice k, M5
     - ``clk``, slice k
     - 500 ps in ``func``, 4.5 ns in ``shift``
   * - ``dec_data``
     - 864
     - out
     - slice
     - South, under the channel west of slice k, M5
     - ``clk``, slice k
     - 500 ps in ``func``, 4.5 ns in ``shift``

A slice's 74 decision ports run from west to east in the order of its pins,
``dec_valid[k]``, ``dec_final[k]``, then its 72 bits of ``dec_data`` from the
lowest, 0.192 um apart, the last 0.5 um west of the slice. The 262 stream
ports of each slice keep the slice's pin order and step, given under Pins.

Loading the SRAMs
-----------------

The host loads the SRAMs through the ring, and only between windows. Follow
these steps for each slice:

1. Wait until the decoder has received the word with ``dec_final`` that ends the
   current window, and keep the next window from starting until you have
   finished. A READ_REG of STATUS shows ``busy`` = 0 and ``pending_final`` = 0
   at that point.
2. Send one WRITE_ROW frame for each macro row, with hop count k for slice k.
   Each frame carries a whole row. A full stride needs 88 rows (16 in each matrix
   bank and 14 in each weight macro).
3. Send the next request to the same slice only after a FETCH shows
   ``pending`` = 0. Requests to different slices may follow each other without
   waiting.
4. Check each FETCH reply. ``refused``, ``frame_error``, ``core_reset`` or
   ``abandoned`` mean that a request may not have taken effect. Send it
   again. A reply with ``return_valid`` = 1, ``pending`` = 0 and none of these
   bits confirms the request, unless a ring reset of the target or of a slice
   before it came between the request and the reply. After such a reset, send
   again every request that was not confirmed before it.
5. When you have finished, read STATUS. If ``busy_write`` is 1, a write fell
   inside a window and that window's decisions may mix old and new contents.
   Clear the bit by writing 1 to it, and repeat the load before the next window.

A core reset keeps the SRAM contents, and you need not reload after it. After a
ring reset, write again the rows that were being loaded, because the ring has no
read of an SRAM row.

Not run
-------

Apart from the feedline row, which reads the views of 1.1 and 2.1 (run 44), no
chip-level flow has read these views. Scan is checked by a shift simulation
through all eight chains of the routed netlist, and at the row through the
eight chains of all 12 slices. No capture patterns have been generated or
simulated. The SRAM timing and power rest on typical-only views and are
estimates.
