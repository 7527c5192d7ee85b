Readout discriminator interface
===============================

The block has two clock domains. The core domain, on ``clk``, takes the integral
stream, keeps the running sums and sends one decision word per stride. The ring
domain, on ``ring_clk``, carries the loads of the SRAMs, the accesses to the
accumulator file and registers, and the status that the host reads back. This
page gives what you see at every port and register, the exact arithmetic, and the
outcome wherever two requests meet on one address or resource.

The page holds for releases 1.0, 1.1 and 1.2, for the 1.25 GHz grade (release
2.0) and for release 2.1. The grade has release 1.1's function, ports and
registers, and runs ``clk`` at 1.25 GHz in ``func``. Release 2.1 is the grade
with a tone mask (TONE_MASK), and nothing else changes. Figures in cycles hold
for all of them. Where a time in ns follows ``clk``, it is given for both clock
rates.

Release 1.2 is release 1.1 laid out again for less power at 1.0 GHz. Nothing
that you see at its ports or registers changes: every port, register, bit
position, rule, rate, latency and reset outcome on this page is 1.1's, cycle for
cycle, and the same testbench runs on both.

The feedline row of release 2.2 changes nothing at a slice's ports. Its own
ports are the slices' ports on packed buses, with one ring and eight scan
chains through all 12 slices, and are listed in the Integration notes,
section Release 2.2, the feedline row.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 13 54

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 1.0 GHz in ``func`` (1.25 GHz in the 1.25 GHz grade),
       100 MHz in ``shift``
   * - ``ring_clk``
     - in
     - 1
     - 
     - Ring clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low, asserted asynchronously
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - A beat is present. The stream has no TREADY.
   * - ``s_axis_tdata``
     - in
     - 256
     - ``clk``
     - The stride's 16 integrals, quadrature q in bits [16q+15:16q]
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - The beat is the final stride of its window
   * - ``s_axis_tuser``
     - in
     - 4
     - ``clk``
     - Stride index
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - One-cycle pulse for each stride
   * - ``dec_final``
     - out
     - 1
     - ``clk``
     - With ``dec_valid``, the stride ends its window
   * - ``dec_data``
     - out
     - 72
     - ``clk``
     - Decision and confidence of the eight tones
   * - ``ring_in``
     - in
     - 16
     - ``ring_clk``
     - Ring word from the previous slice or the host. Bit 15 is the frame bit.
   * - ``ring_out``
     - out
     - 16
     - ``ring_clk``
     - Ring word to the next slice or the host, the ring register's output
   * - ``scan_en``
     - in
     - 1
     - 
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_mode``
     - in
     - 1
     - 
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 8
     - both
     - Chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - both
     - Chain outputs ANDed with ``scan_en``, 0 in ``func``

``dec_valid``, ``dec_final`` and ``dec_data`` come straight from registers. They
are 0 whenever ``dec_valid`` is 0 and while the core domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.0 GHz (1.25 GHz in the 1.25 GHz grade), ``ring_clk``
       100 MHz
   * - ``shift``
     - 1
     - 1
     - Both at 100 MHz, both resets inactive

Integral stream
---------------

A beat is one stride. The block samples the stream at each rising edge of
``clk`` and takes a beat when ``s_axis_tvalid`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Content
   * - ``s_axis_tdata[32t+15:32t]``
     - I integral of tone t, signed 16 bits (quadrature q = 2t)
   * - ``s_axis_tdata[32t+31:32t+16]``
     - Q integral of tone t, signed 16 bits (quadrature q = 2t + 1)
   * - ``s_axis_tuser[3:0]``
     - Stride index. It selects the stride's matrix and weights.
   * - ``s_axis_tlast``
     - 1 on the final stride of the window

Windows
~~~~~~~

A window is a run of strides whose running sums add up. It begins with a beat
whose stride index is 0 and ends with the stride that carries TLAST. The block
is between windows after a core reset, after it has accepted a beat with TLAST,
and after an overrun has marked a stride final. Between windows it waits for a
beat with stride index 0, which starts the next window, and that stride
restarts the running sums. Beats with any other stride index are discarded
until then. Inside a window a beat is accepted while the stride buffer has
a free entry, whatever its stride index, and only TLAST ends the window. A beat
with stride index 0 that also carries TLAST is a window of one stride.

Each accepted stride gives exactly one decision word, and the words leave in the
order in which their strides were accepted. The word does not carry the stride
index.

Rate and latency
~~~~~~~~~~~~~~~~

At L = 8 the block sustains one stride every 32 cycles, which is 32 ns at
1.0 GHz and 25.6 ns at 1.25 GHz. A stride starts at the edge that sampled its
beat, or 32 edges after the previous stride started if that is later. When
beats are at least 32 cycles apart no beat is ever dropped. Closer beats are
taken while one of the two stride-buffer entries is free, and a beat that finds
both full is dropped as an overrun. A stride's entry is free for a beat sampled
36 edges after the stride started, and not for one sampled 35 edges after.
Each decision word, the one with ``dec_final`` included, is sampled at most 88
rising edges after its stride started, within 88 ns at 1.0 GHz and 70.4 ns at
1.25 GHz.

The block is busy from the first accepted beat of a window until its word with
``dec_final`` has been sent. STATUS shows this as ``busy``. Load the SRAMs and
write file entries only while the block is not busy, after the word with
``dec_final`` and before the next window's first beat.

Decision word
-------------

``dec_valid`` is high for one cycle for each accepted stride, and ``dec_data``
and ``dec_final`` are valid in that cycle. ``dec_final`` is 1 when the stride
carried TLAST or was marked final by an overrun.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Content
   * - ``dec_data[9t]``
     - Decision of tone t, t = 0 to 7
   * - ``dec_data[9t+8:9t+1]``
     - Confidence of tone t, unsigned 8 bits

Hypotheses
~~~~~~~~~~

A hypothesis of tone t is one assignment of basis states to tone t and its
spectral neighbours. In the table, bt is the state (0 or 1) of tone t. The
index h has the state of tone t itself in bit 0 and the neighbours in ascending
tone order above it. A middle tone has eight
hypotheses and an edge tone four.

.. list-table::
   :header-rows: 1
   :widths: 20 35 15 30

   * - Tone
     - Index h
     - Pairs p
     - Pair number i
   * - 0
     - b0 + 2 b1, h = 0 to 3
     - 0, 1
     - i = p
   * - t = 1 to 6
     - bt + 2 b(t-1) + 4 b(t+1), h = 0 to 7
     - 4t - 2 to 4t + 1
     - i = p - (4t - 2)
   * - 7
     - b7 + 2 b6, h = 0 to 3
     - 26, 27
     - i = p - 26

A stride is scored as 28 pairs, p = 0 to 27, in this order. Pair number i of
tone t scores hypothesis h = 2i in lane A and h = 2i + 1 in lane B. Lane A
therefore holds the hypotheses in which tone t is in state 0, and lane B those
in which it is in state 1. The weights of a hypothesis encode which neighbour
states it assumes, and the block scores the records in h order without
interpreting them.

Operands
~~~~~~~~

Each score uses six running sums. Operand k (k = 0 to 5) of tone t is entry
``clamp(2t - 2 + k, 0, 15)``. The operands are I and Q of tones t - 1, t and
t + 1 in that order. At the band edges the address is clamped and never wraps.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - k
     - Middle tone t
     - Tone 0
     - Tone 7
   * - 0
     - 2t - 2 (I of t - 1)
     - 0
     - 12
   * - 1
     - 2t - 1 (Q of t - 1)
     - 0
     - 13
   * - 2
     - 2t (I of t)
     - 0
     - 14
   * - 3
     - 2t + 1 (Q of t)
     - 1
     - 15
   * - 4
     - 2t + 2 (I of t + 1)
     - 2
     - 15
   * - 5
     - 2t + 3 (Q of t + 1)
     - 3
     - 15

For tone 0 the operands k = 0 and 1 repeat entry 0, and for tone 7 the operands
k = 4 and 5 repeat entry 15. Give them weight 0 unless you mean to add to the
weight of that entry.

Arithmetic
----------

Each step is exact as written, and the model and the RTL agree bit for bit.
``>>>`` is an arithmetic shift right.

1. Input ``x[q]`` is ``s_axis_tdata[16q+15:16q]``, signed 16 bits, q = 0 to 15.
2. Matrix coefficient ``M[r][c]`` is signed 12 bits in Q2.10, taken from the
   stride's matrix.
3. Row sum ``y[r] = sum over c = 0..15 of M[r][c] * x[c]``, exact, signed 32 bits.
4. Rounded row result ``rr[r] = (y[r] + 512) >>> 10``, which rounds half up and
   fits signed 22 bits.
5. Running sum ``acc[r] = rr[r]`` sign-extended to 24 bits on the first stride of
   a window, and otherwise ``sat24(acc[r] + rr[r])``. ``sat24`` clamps to
   -2^23 to 2^23 - 1.
6. Scoring operand ``a[r] = acc[r] >>> 10``, which is ``acc[r][23:10]``, signed
   14 bits.
7. Score ``s = sum over k = 0..5 of w[k] * a[e(k)] + bias``, with ``w[k]``
   signed 12 bits, ``bias`` signed 24 bits and ``e(k)`` the operand entries
   above. The score is exact in signed 30 bits.
8. The winning hypothesis of tone t has the highest score. Equal scores go to
   the lower h. The decision bit is bit 0 of the winning h.
9. The confidence is the winning score minus the highest score among the
   hypotheses whose bit 0 differs from the winner's. The difference is zero or
   positive and saturates at 255.

Release 1.0 ends here. Release 1.1 adds an erasure of tones whose running sums
have clipped, so that the QEC decoder gives them no weight:

10. Each entry r has a saturation flag ``sat[r]``. It changes only in a cycle
    in which the write-back writes entry r through W0. On a window's first
    stride it becomes 0. On any other stride it becomes 1 when ``sat24`` changed
    the value, that is when the exact ``acc[r] + rr[r]`` lies outside -2^23 to
    2^23 - 1, and otherwise it keeps its value. A sum that reaches a bound
    exactly does not set it.
11. Tone t is erased in the word of stride n when any flag of its operand
    entries (2t - 2 to 2t + 3, clamped to 0 to 15) is 1, as the flags stand
    after stride n's write-back of those entries. An erased tone reports
    confidence 0. Its decision bit is unchanged.

The flags are not visible on the ring. The first stride of a window cannot
clip, since ``|rr[r]|`` is at most 2^20, and the write-back's adder may
overflow on that stride only because it still adds the old sum, which the
entry does not take. In 1.0 a clipped sum is scored like any other.

Release 2.1 adds a tone mask, so that the decoder can give parked qubits no
weight:

12. Tone t is also erased in every word while bit t of TONE_MASK is 1. A
    masked tone reports confidence 0 and keeps its decision bit, exactly as a
    tone erased by a flag. Mask and flags act together: the tone is erased when
    either applies.

Each tone of a word takes the mask as it stands in the cycle in which that
tone's scoring completes. The rule for a mask written while words are in
formation is given under Tone mask writes.

Memory rows
-----------

Each macro is written only as a whole row by a WRITE_ROW frame, whose select
field names the macro. Write unused bits as 0.

.. list-table::
   :header-rows: 1
   :widths: 8 26 22 44

   * - Select
     - Macro
     - Address
     - Row bits
   * - 0
     - Matrix bank 0, 128 bits
     - {stride[3:0], column[3:0]}
     - [12j+11:12j] = M[j][column], j = 0 to 7. [127:96] unused.
   * - 1
     - Matrix bank 1, 128 bits
     - {stride[3:0], column[3:0]}
     - [12j+11:12j] = M[8+j][column], j = 0 to 7. [127:96] unused.
   * - 2
     - Lane A wide, 128 bits
     - {stride[3:0], row[3:0]}
     - Bits [127:0] of lane A's 192-bit weight row
   * - 3
     - Lane A narrow, 64 bits
     - {stride[3:0], row[3:0]}
     - Bits [191:128] of lane A's 192-bit weight row
   * - 4
     - Lane B wide, 128 bits
     - {stride[3:0], row[3:0]}
     - Bits [127:0] of lane B's 192-bit weight row
   * - 5
     - Lane B narrow, 64 bits
     - {stride[3:0], row[3:0]}
     - Bits [191:128] of lane B's 192-bit weight row

A lane's 192-bit weight row holds two records, record 0 in bits [95:0] and
record 1 in bits [191:96]. A record holds weight k in bits [12k+11:12k]
(k = 0 to 5) and the bias in bits [95:72]. Pair p of a stride uses row p / 2
(rounded down) and record p mod 2 of each lane. Lane A's record scores the even
hypothesis of the pair and lane B's the odd one. Rows 14 and 15 of each stride
are not used. Note that record 1 spans both macros of a lane. To change
it, write both rows.

Register ring
-------------

The ring is a chain of 16-bit registers, one in each slice, clocked by
``ring_clk``. Each slice forwards each word from ``ring_in`` to ``ring_out``
with one cycle of delay, and all frames return to the host after the last
slice. All slices are identical. A slice recognizes its frames only by their
hop count.

Words and frames
~~~~~~~~~~~~~~~~

A word with bit 15 = 0 is idle. The ring register resets to 16'h0000. A frame is
a run of words with bit 15 = 1, and its opcode fixes its length. Frames may
follow each other without idle words.

Each slice splits the words into frames in the same way. A word with bit 15 = 1
that follows an idle word, or the last word of a frame, is a header. An idle
word that arrives before the frame has reached its opcode's length ends the frame
early, and the frame is then cut short. A frame with opcode 7 has no length and
ends at the next idle word.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Header bits
     - Content
   * - [15]
     - 1
   * - [14:11]
     - Hop count
   * - [10:8]
     - Opcode
   * - [7:5]
     - Select for WRITE_ROW. Other opcodes ignore it, and you should send 0.
   * - [4:0]
     - 0

Each slice forwards a header with its hop count decremented by 1 modulo 16,
and forwards all other words unchanged except for FETCH slots in the target. The
slice that receives a header with hop count 0 is the frame's target. Slice 0 is
the slice whose ``ring_in`` the host drives. A frame sent with hop count k is
executed by slice k. With 12 slices it returns to the host with hop count
(k + 4) mod 16, and hop counts 12 to 15 address no slice.

Opcodes
~~~~~~~

Word counts include the header and the check word. A 30-bit value is carried in
two data words, bits [14:0] in the first and bits [29:15] in the second.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 68

   * - Code
     - Name
     - Words
     - Words after the header
   * - 0
     - NOP
     - 2
     - Check word
   * - 1
     - WRITE_ROW
     - 12
     - Address word ([7:0] row address), 9 data words, check word
   * - 2
     - WRITE_ENTRY
     - 5
     - Entry word ([3:0] entry), 2 data words ([23:0] used), check word
   * - 3
     - READ_ENTRY
     - 3
     - Entry word ([3:0] entry), check word
   * - 4
     - WRITE_REG
     - 5
     - Register word ([7:0] address), 2 data words, check word
   * - 5
     - READ_REG
     - 3
     - Register word ([7:0] address), check word
   * - 6
     - FETCH
     - 5
     - 3 slot words, check word
   * - 7
     - reserved
     - 
     - Frame error at the target

The 9 data words of WRITE_ROW carry 135 bits, least significant first. Data
word i holds row bits [15i+14:15i] in its bits [14:0]. Bits above the macro's
width (bits [134:128] for a 128-bit macro, [134:64] for a 64-bit macro) must
be 0. In WRITE_ENTRY, data bits [29:24] must be 0. Bits [14:8] of the address
and register words and bits [14:4] of the entry word are not used. Send them as
0, and send the slot words of a FETCH as 16'h8000. The check word covers these
bits, but the target does not check their values. All eight address bits of a
register word count, so a register address of 16 or more names no register,
even when its low four bits match one (address 18 is not TONE_MASK).

Check word
~~~~~~~~~~

The last word of a frame is its check word, with the check value c in bits
[14:0]. c starts at 15'h2AAA. For each earlier word w of the frame, in order, c
is rotated left by one bit and then XORed with ``w[14:0]``::

   c = {c[13:0], c[14]} ^ w[14:0]

The header enters the check with its hop count taken as 0. The check word
therefore stays the same as the frame travels. As an example, a READ_ENTRY of
entry 5 in slice 2 is sent as 16'h9300, 16'h8005, 16'hACAC.

Frame checks
~~~~~~~~~~~~

The target checks that the frame has its opcode's length, that its check word is
right, that its opcode is not 7, that a WRITE_ROW names select 0 to 5, and that
the bits that must be 0 are 0. These are header bits [4:0], the WRITE_ROW data
bits above the macro's width and WRITE_ENTRY data bits [29:24]. A frame that
fails is discarded and sets the ring status bit ``frame_error``. Slices that are
not the target only forward the frame. The tail of a cut frame is read as a new
frame, and like any frame it takes effect only if its length and check word are
right in the slice it addresses.

Requests
~~~~~~~~

A good WRITE_ROW, WRITE_ENTRY, READ_ENTRY, WRITE_REG or READ_REG starts a
request, which crosses into the core domain, is executed there and returns a
30-bit word. NOP and FETCH are handled in the ring domain alone and do not start
a request. A good request frame is refused, and not executed, in two cases:

- A request is pending when the frame's header or check word arrives. The
  ring status bit ``refused`` is set.
- The ring domain sees the core reset when the check word arrives. The ring
  status bit ``core_reset`` is set.

A request is pending from the frame that starts it until its handshake has
returned to idle, with both the request level and the acknowledge low. The ring
side starts a request only from idle.

Every request starts in one core cycle, E. Let R be the rising edge of
``ring_clk`` at which the slice samples the request's check word at
``ring_in``. E begins at the fourth rising edge of ``clk`` after R, counting
from the first edge strictly after R. Because the request level crosses a
two-flop synchronizer, E can begin one edge later, at the fifth, when the first
``clk`` edge after R falls within the synchronizer's setup window. A simulation
of the RTL always takes the fourth edge.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Request
     - Execution in the core domain and return word
   * - WRITE_ROW
     - The whole macro row is written in the first cycle from E in which the
       read sequencer leaves that macro free. Returns 0.
   * - WRITE_ENTRY
     - The entry is written through W1 in the first cycle from E in which the
       write-back is idle. Returns 0.
   * - READ_ENTRY
     - The entry is read through R7 in cycle E. Returns the entry
       sign-extended to 30 bits.
   * - WRITE_REG
     - The register is written in cycle E as described under Control and
       status registers. Returns 0.
   * - READ_REG
     - Returns the register's value in cycle E, zero-extended to 30 bits.

Bridge clocks
~~~~~~~~~~~~~

A request and its acknowledge cross between ``clk`` and ``ring_clk``. The two
clocks come from separate sources and have no phase relation, so an edge of
either clock can fall anywhere within a cycle of the other. The outcomes on this
page hold at every such phase, at the frequencies in the table.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Mode
     - ``clk``
     - ``ring_clk``
     - Bridge
   * - ``func``
     - 1.0 GHz
     - 100 MHz
     - Carries requests at any phase between the clocks
   * - ``func``, 1.25 GHz grade
     - 1.25 GHz
     - 100 MHz
     - Carries requests at any phase between the clocks
   * - ``shift``
     - 100 MHz
     - 100 MHz
     - Carries no request, because ``scan_en`` and ``scan_mode`` are 1 and
       both resets are held inactive

No other frequency is specified for either clock. A slower ``clk`` in ``func``,
for example during bring-up, is outside this specification, and the outcomes of
a core reset under Request in flight need not hold there.

At these frequencies the core enters reset within three ``clk`` cycles of the
fall of ``rst_n`` (3 ns at 1.0 GHz, 2.4 ns at 1.25 GHz), while the ring side
sees the core reset only from the third ``ring_clk`` edge after the fall. An
acknowledge that the core raised before it entered reset therefore reaches the
ring side by that edge, and the request completes as described under Request in
flight.

After a core reset the core takes no request for a hold-off of H ``clk``
cycles, counted from the cycle in which the core domain works again. A core
reset shorter than the ring side's synchronizer delay can end before the ring
side sees it, and the ring side then abandons a request that it raised in
between. It drops the request level within five ``ring_clk`` cycles. The
hold-off outlasts that drop, the two ``clk`` cycles of the request
synchronizer and the crossing's wire, which is bounded to one ``clk`` period,
so the core never executes a request that the ring side reports as abandoned.
With f_clk and f_ring the frequencies of ``clk`` and ``ring_clk`` in ``func``,
H must meet::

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

The 63 cycles of 1.0 and 1.1 meet the rule only up to a ratio of 12.2, and do
not serve the 1.25 GHz grade. The grade's 127 cycles meet it up to a ratio of
25, without margin there.

FETCH
~~~~~

The host reads a slice's ring status and return word with a FETCH. As the
frame passes, the target replaces slot 1 with the ring status word, slot 2 with
return word bits [14:0] and slot 3 with return word bits [29:15], all with bit
15 = 1, and writes a new check word over the frame as it leaves. Other slices
forward the frame unchanged except for its hop count.

The target also checks the FETCH as it arrived. If the frame was good, the
target clears the sticky status bits that the reply carries as 1, except a bit
that an event set again after the status slot passed. If it was not, the
target writes the complement of the new check word in bits [14:0], keeps bit 15
at 1, sets ``frame_error`` and clears nothing. The wrong check word tells you
to discard the reply.

The return word is the word of the last request that completed. It is loaded
only when a request completes and is 0 after a ring reset. The ring status word
in slot 1 has the following bits.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``return_valid``
     - The last request completed, its handshake has closed and its return
       word is loaded. Cleared when a new request starts.
   * - 1
     - ``pending``
     - A request is pending
   * - 2
     - ``frame_error``
     - Sticky. A frame for this slice was discarded.
   * - 3
     - ``refused``
     - Sticky. A request frame arrived while a request was pending.
   * - 4
     - ``core_reset``
     - Sticky. A frame was refused, or a request abandoned, because the core
       domain was in reset.
   * - 5
     - ``abandoned``
     - Sticky. A pending request was abandoned because of a core reset.
   * - 14 to 6
     - 
     - 0

Control and status registers
----------------------------

The registers live in the core domain and are reached with WRITE_REG and
READ_REG. Other addresses read 0 and ignore writes: addresses 2 and up in 1.0,
1.1 and 2.0, and 3 and up in 2.1. A core reset clears STATUS and DROPPED.
TONE_MASK (2.1) is configuration, like the SRAM rows: a reset of one domain
alone keeps it, and it is cleared only while both resets are asserted
together, as at power-up. A block whose TONE_MASK is never written therefore
behaves as 2.0.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 18 48

   * - Register
     - Address
     - Bits
     - Name
     - Meaning
   * - STATUS
     - 0
     - 0
     - ``overrun``
     - Sticky. A beat was dropped because both stride-buffer entries were full.
   * - 
     - 
     - 1
     - ``busy_write``
     - Sticky. A WRITE_ROW or WRITE_ENTRY was executed while the block was busy.
   * - 
     - 
     - 2
     - ``window_discard``
     - Sticky. A beat was discarded between windows because its stride index
       was not 0.
   * - 
     - 
     - 3
     - ``busy``
     - Live. A window is in progress.
   * - 
     - 
     - 4
     - ``pending_final``
     - Live. A stride marked final is in flight.
   * - DROPPED
     - 1
     - 15 to 0
     - ``dropped``
     - Beats dropped by an overrun or discarded between windows, saturating at
       65535
   * - TONE_MASK (2.1)
     - 2
     - 7 to 0
     - ``tone_mask``
     - Bit t erases tone t in every word. Reads return the mask in bits 7:0 and
       0 above. Bits 29:8 of a write are ignored.

Writing 1 to a sticky bit of STATUS clears it, and writing 0 leaves it. The live
bits ignore writes. Any write to DROPPED clears it. ``busy_write`` is set when
the core starts to execute the write, if the block is busy in that cycle. When
an event sets a sticky bit or counts a beat in the same cycle in which a write
clears it, the event wins and is kept. The same holds for the sticky ring status
bits and a FETCH that clears them. A beat sampled at the ``clk`` edge that
begins cycle n is counted, and sets its STATUS bit, in cycle n. A READ_REG in
cycle n + 1 or later therefore shows it, and a clear in cycle n loses to it.

Tone mask writes
~~~~~~~~~~~~~~~~

A WRITE_REG to TONE_MASK is executed in cycle E (Requests), and TONE_MASK holds
the new value from cycle E + 1. Each tone of a word takes the mask as it stands
in the cycle in which its scoring completes. Tones complete in ascending order,
tone 7 of a word two cycles before the word is sent, and tone 0 after tone 7 of
the word before it. For the word sent in cycle S (``dec_valid`` = 1), with the
word before it sent in cycle S', this gives the following.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Write executed in
     - Mask of the word sent in cycle S
   * - E <= S' - 2
     - The new mask for every tone
   * - E >= S - 2
     - The old mask for every tone
   * - S' - 2 < E < S - 2
     - The old mask for tones 0 to k - 1 and the new mask for tones k to 7,
       for one k from 0 to 8. The word never takes the new mask for a tone
       and the old one for a higher tone.

For the first word after a core reset, S' is the first cycle in which the
core domain works again. A word whose previous word was sent in cycle E + 2 or
later takes the new mask for every tone.

When E begins at the fifth ``clk`` edge after R (Requests), either mask may
apply to a tone whose mask is taken in cycle E + 1 of the count from the
fourth. Outside that one-cycle window the table above is exact.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - W0 and W1 name one entry in one cycle
     - W1 wins and the write-back's value is lost. This does not happen in
       normal operation, because W1 is issued only while the write-back is
       idle. In 1.1 the entry's flag then keeps its value.
   * - WRITE_ENTRY and a flag (1.1)
     - W1 neither sets nor clears the entry's flag, whatever value it writes.
       The next W0 of a stride that is not a window's first adds to the
       written value and sets the flag only if that addition clips.
   * - WRITE_ENTRY while a window runs
     - W1 is issued only while the write-back is idle, and a stale sum never
       overwrites the written value. The next stride adds its row result to
       the written value, unless that stride starts a new window and replaces
       it. ``busy_write`` is set.
   * - READ_ENTRY (R7) while a window runs
     - Returns the entry's value from before or after a concurrent write-back of
       that entry. The order is free.
   * - WRITE_ROW while the block is busy
     - Executed in the macro's first free cycle, and ``busy_write`` is set. A
       stride in flight may read the old or the new row. The order is free, and
       the window's decisions may mix both contents.
   * - A request frame while a request is pending
     - Refused and not executed. ``refused`` is set.
   * - A request frame while the core domain is in reset
     - Refused and not executed. ``core_reset`` is set.
   * - FETCH or NOP while a request is pending
     - Served in the ring domain. FETCH reports ``pending`` = 1.
   * - A beat that finds both stride-buffer entries full
     - Dropped. ``overrun`` is set and DROPPED counts it. If the beat carried
       TLAST, the youngest stride in the buffer is marked final, so the window
       still ends and the next one restarts.
   * - A beat between windows with stride index other than 0
     - Discarded, whether or not both entries are full. ``window_discard`` is
       set and DROPPED counts it. ``overrun`` is not set. A TLAST on such a
       beat has no effect.
   * - A beat between windows with stride index 0 that finds both entries full
     - Dropped as an overrun. It starts no window.
   * - Scoring of stride n and write-back of stride n + 1 on one entry
     - Ordered by the interlocks. Stride n reads the sums it wrote, and stride
       n + 1 writes an entry only after stride n's last read of it.
   * - A clip in stride n + 1, or the next window's first stride, while
       stride n's last tones are scored (1.1)
     - Never reaches stride n's word. Each tone's erasure is taken with its
       operands, so a flag set or cleared by a later W0 counts only for the
       later stride.
   * - A beat with TLAST dropped by an overrun (1.1)
     - The youngest buffered stride is marked final, and the next window's
       first stride clears each flag with its own W0.
   * - A matrix or weight macro read and a loader write in one cycle
     - Cannot happen. The write waits for a cycle without a read.
   * - A sticky event and its clear in one cycle
     - The event wins.
   * - READ_REG while status events occur
     - Returns the register's value in cycle E. An event in that cycle shows
       in the next read.
   * - WRITE_REG to TONE_MASK while words are in formation (2.1)
     - Each tone takes the old or the new mask as given under Tone mask
       writes. Within a word, the new mask never precedes the old one in tone
       order.
   * - READ_REG of TONE_MASK in the cycle after a write to it (2.1)
     - Cannot happen. A request is executed only after the previous one has
       completed on the ring, so the read returns the written mask.
   * - A flag erasure and a mask erasure of one tone (2.1)
     - The tone is erased once. Its confidence is 0 and its decision bit is
       kept.

Resets
------

Each reset port is asserted asynchronously and synchronized into each domain
that uses it. Hold ``rst_n`` or ``ring_rst_n`` low for at least eight
``ring_clk`` cycles (80 ns) with both clocks running, because the registers are
reset synchronously.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Rising edges of the domain's clock
   * - The domain enters reset
     - The third after the port falls
   * - The domain works normally again
     - The fifth after the port rises, or the sixth when the port rises close
       to an edge

A beat or ring word sampled before the domain works normally again is ignored.
The same counts, on ``ring_clk``, give the interval in which the ring domain
sees the core reset, and, on ``clk``, the interval in which the core-side
acknowledge and return word are held by the ring reset. In ``scan_mode`` each
reset port is ANDed with its synchronizer's last flip-flop, which is on a scan
chain: a low port resets the domain at once, and with the port high the domain
is out of reset only while that flip-flop holds 1.

No port accepts a transfer while the logic behind it is in reset:

- While the core domain is in reset, beats are ignored and not counted, and
  ``dec_valid``, ``dec_final`` and ``dec_data`` are 0.
- While the ring domain is in reset, the ring register holds the idle word, so
  ``ring_out`` is idle and words at ``ring_in`` are not taken.
- While the ring domain sees the core reset, request frames for the slice are
  refused, and no request reaches the core domain in reset.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset in mid-traffic stops the stream side:

- All strides in flight are lost and give no decision word. Up to two words
  may still leave in the two cycles before the domain enters reset.
- STATUS and DROPPED are cleared. TONE_MASK (2.1) is kept, so words after the
  reset erase the same tones as before it.
- The SRAM contents are kept. The accumulator file's entries are cleared
  to 0, and in 1.1 their saturation flags too.
- The block is between windows after the reset. The rest of a window that the
  reset broke is discarded beat by beat (``window_discard``, DROPPED) until a
  beat with stride index 0 starts a new window. A broken window therefore
  gives no further decisions and no word with ``dec_final``, because its TLAST
  is discarded too.
- The ring domain keeps forwarding words. FETCH and NOP for this slice are
  served, and request frames are refused with ``core_reset``.

A beat with stride index 0 in the first cycle in which the domain works again
starts a window. A request frame whose check word arrives once the ring domain
no longer sees the core reset is accepted and executed as normal.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset in mid-traffic affects only the ring:

- The stream, the decisions, STATUS, DROPPED and TONE_MASK (2.1) go on
  unchanged.
- The ring register holds the idle word. Frames that pass the slice during the
  reset are cut, and frames to the slices after it and replies to the
  host are lost. Send them again after the reset.
- The ring status and the return word are cleared.
- After the reset, the next word with bit 15 = 1 is read as a header.

A frame whose header arrives in the first cycle in which the ring domain works
again is handled normally.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Power-up asserts both resets. Each domain then behaves as under its reset
alone, and in 2.1 TONE_MASK is also cleared to 0 in every ``clk`` cycle in
which the core domain sees both resets asserted, that is while its own reset
and the ring reset as synchronized into ``clk`` are both active. Holding
``rst_n`` and ``ring_rst_n`` low together for the eight ``ring_clk`` cycles
that each reset needs gives several such cycles. A ring reset whose port rises
at least three ``clk`` cycles before ``rst_n`` falls, or the reverse, clears
nothing. Closer resets may clear the mask.

Request in flight
~~~~~~~~~~~~~~~~~

A request crosses the bridge in four phases. The table gives the outcome of each
reset alone in each phase, at the clock relations given under Bridge clocks. In
all cases an SRAM row or file entry is written whole or not at all, because each
request is one write in one cycle and reset assertion follows a clock edge.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Phase
     - Core reset alone
     - Ring reset alone
   * - Waiting. The request level is high and the core has not copied the
       request.
     - Not executed. The ring side abandons the request at the second
       ``ring_clk`` edge after it first sees the core reset, the fifth after
       ``rst_n`` falls, so that an acknowledge that the core raised just
       before its reset arrives first. It sets ``core_reset`` and
       ``abandoned`` at that edge, and a FETCH whose status slot passes after
       it reports them. After its reset the
       core takes a new request only after it has seen the request level low
       and its hold-off (Bridge clocks) has ended.
     - The request level falls. If the core had already seen the level, it
       copies the held request word, which the reset leaves unchanged, and
       executes the request whole. Otherwise the request is not executed. No
       return word is loaded.
   * - Executing. The core has copied the request and not finished it.
     - The core abandons it, and its write has either been done whole or not
       at all. The ring side abandons it and sets ``core_reset`` and
       ``abandoned`` at the same edge as in Waiting.
     - The core executes it to completion. The return word is discarded.
   * - Returning. The core has finished and raised acknowledge, and the ring
       side has not loaded the return word.
     - The request has taken effect. The ring side loads the return word as
       normal and the request completes.
     - The request has taken effect. The core-side acknowledge and return word
       are cleared, and no return word is loaded.
   * - Closing. The ring side has loaded the return word and the acknowledge
       is still high.
     - The request is complete, and ``return_valid`` reads 1 once the
       handshake has closed.
     - The request is complete, but the return word and ``return_valid`` are
       cleared.

An abandoned request may have taken effect. After ``abandoned``, or after a
ring reset, send the request again. A file entry or register can also be read
back, but an SRAM row cannot.
