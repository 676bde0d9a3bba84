DWC engine interface
====================

The engine computes a 3x3, stride 1 depthwise convolution on INT8 activations
with pattern-pruned kernels, one layer at a time. Each channel keeps 4 of its 9
taps, chosen by one of 8 patterns, and each output is requantized per channel
to INT8. This note gives everything that is seen at the ports and registers of
``dwc_top`` and at the ports of the hardened ``dwc_slice``. The bench and the
reference model in ``model/`` are written from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``clk``
     - core clock, 1.125 GHz (888 ps) in function, 100 MHz in scan shift
   * - ``rst_n``
     - core reset, active low, asynchronous to both clocks
   * - ``ring_clk``
     - register ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - ring reset, active low, asynchronous to both clocks

Each reset passes a two-flop synchronizer in each clock domain that uses it,
for assertion as well as release, and the synchronized level is then used as
a synchronous reset. In the core clock the engine's logic, in the top as in
the slices, takes it through one more register, and ``act_tready`` and
``res_tvalid`` are gated at their pins by synchronizers of their own, which
run at most one edge behind the engine's, so that both are low before the
logic behind them resets. Assertion is synchronized too, because a reset edge that
reaches ordinary flops inside the setup window of a clock edge could leave
the stream handshake flops in disagreement. With ``test_mode`` high the
synchronizers are bypassed and the reset pins act directly.

Both clocks must run while either reset is asserted. The minimum lengths
below cover two synchronizer stages in the slower domain, the register that
carries the core reset into the engine's logic, and one clear cycle.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it does alone
   * - ``rst_n``
     - the longer of 4 ``ring_clk`` and 23 ``clk`` periods (20 ns at full
       speed)
     - Aborts the running layer and clears the scheduler, line-buffer
       control, gather and registers. ``act_tready`` and ``res_tvalid`` are
       low after the second ``clk`` edge after it falls (the third where
       their synchronizers resolve late) and through the fourth edge after
       it rises. The logic behind them resets from the fourth edge after
       the fall, one edge after the synchronizers, so no beat moves at an
       edge at which it resets. After release the engine discards activation beats until
       a header beat (see below). A ring access to the core while it is
       asserted, or in flight when it is asserted (a frame still arriving
       counts as in flight), is answered as in reset. The fabric pass-through
       keeps running.
   * - ``ring_rst_n``
     - the longer of 4 ``ring_clk`` and 23 ``clk`` periods (20 ns at full
       speed)
     - Idles the ring node. It acts from the third ``ring_clk`` edge after
       it falls, with ``ring_out_valid`` low after the second, and the node
       takes bytes again from the third edge after it rises. Frames passing
       through are lost. After it the node cuts frames from the first byte
       that it takes, so the whole ring is reset together and no run of
       bytes goes on through the release. The core, its registers and both
       streams keep running. An access in flight is executed at most once,
       never twice, and an executed access is answered OK or its answer is
       lost.

Either reset clears the access handshake on both sides. The ring side and
the core side each hold their toggle at 0 while their own reset or their
synchronized copy of the other reset is asserted, so neither reset alone
can make, repeat or lose an acknowledged access. This needs either reset to
reach the core side before a request that the ring side drops in the same
reset can reach the core, which holds while one ``clk`` period and a setup
window are shorter than two ``ring_clk`` periods, as at every clock ratio
that the requirements allow. After the core reset is released the core side
leaves its reset two to three ``clk`` cycles later, and the ring side two to
three ``ring_clk`` cycles later. A frame that arrives before the ring side
has left its reset is answered as in reset.

Ports of dwc_top
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - edge
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - south
     - core clock and reset, ``clk`` at the middle of the edge
   * - ``act_tdata``
     - in
     - 256
     - west
     - activation stream data
   * - ``act_tkeep``
     - in
     - 32
     - west
     - byte enables of pixel beats
   * - ``act_tuser``
     - in
     - 11
     - west
     - beat type [1:0] and rank [10:2]
   * - ``act_tlast``
     - in
     - 1
     - west
     - last beat of a layer
   * - ``act_tvalid``, ``act_tready``
     - in, out
     - 1
     - west
     - handshake
   * - ``res_tdata``
     - out
     - 256
     - east
     - result stream data
   * - ``res_tkeep``
     - out
     - 32
     - east
     - byte enables
   * - ``res_tuser``
     - out
     - 11
     - east
     - beat type [1:0] (always 0) and rank [10:2]
   * - ``res_tlast``
     - out
     - 1
     - east
     - last result beat of a layer
   * - ``res_tvalid``, ``res_tready``
     - out, in
     - 1
     - east
     - handshake
   * - ``fab_s_data``, ``fab_s_valid``
     - in
     - 512, 1
     - south
     - fabric bus from the matrix engine
   * - ``fab_s_credit``
     - out
     - 1
     - south
     - fabric credit returned south
   * - ``fab_n_data``, ``fab_n_valid``
     - out
     - 512, 1
     - north
     - fabric bus onward
   * - ``fab_n_credit``
     - in
     - 1
     - north
     - fabric credit from the north
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - south
     - ring clock and reset
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - south
     - ring bytes arriving
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - south
     - ring bytes leaving
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 59
     - south
     - scan chains: bits 0 to 47 are the slices' (12 each, slice ``i`` at
       ``12*i``), 48 to 57 the top's core chains, 58 the ring chain

Both streams follow AXI4-Stream: a beat moves on a rising ``clk`` edge with
``tvalid`` and ``tready`` both high, and a source holds its beat until it
moves.

Activation stream
-----------------

Everything that a layer needs arrives in band, so that layers follow each
other without a gap. A layer is a header beat, then its descriptor beats,
then its pixel beats. ``act_tuser[1:0]`` gives the beat type and
``act_tuser[10:2]`` a rank or channel number.

.. list-table::
   :header-rows: 1

   * - type
     - beat
     - ``act_tuser[10:2]``
   * - 1
     - header
     - 0
   * - 2
     - descriptor
     - channel number of the low descriptor
   * - 0
     - pixel
     - rank of the channel in bits [63:0]
   * - 3
     - reserved
     - taken as a framing error

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - range
   * - [6:0]
     - tile width W minus 1
     - W from 1 to 128
   * - [15:8]
     - tile height H minus 1
     - H from 1 to 256
   * - [24:16]
     - channel count C minus 1
     - C from 1 to 512

Other bits are reserved and must be zero. ``act_tkeep`` is not read on header
and descriptor beats.

Descriptors
~~~~~~~~~~~

Descriptor beat j carries channel 2j in bits [127:0] and channel 2j+1 in bits
[255:128], so that C channels take ceil(C/2) beats. With C odd the upper half
of the last beat is ignored. Each 128-bit descriptor is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [7:0], [15:8], [23:16], [31:24]
     - weights w0 to w3, signed INT8
   * - [34:32]
     - pattern, 0 to 7
   * - [95:64]
     - bias, signed INT32
   * - [111:96]
     - scale, unsigned 16 bits
   * - [116:112]
     - shift, 0 to 31

Other bits are reserved and ignored. A channel whose four weights are all zero is fully
pruned: it takes no input and gives no output, and software folds its
constant output into the next layer.

Ranking and dealing
~~~~~~~~~~~~~~~~~~~

The live channels are ranked by pattern, pattern 0 first, and within a
pattern by channel number from the highest to the lowest. (This is the order
of the linked lists that the scheduler builds while the descriptors arrive.)
Rank k goes to slice k mod 4, slot (k div 4) mod 16, of group k div 64. With
N live channels there are ceil(N/64) groups, and group g has
S(g) = ceil(min(64, N - 64g)/4) slots. A slot of a slice with no channel is
empty.

Example: channels 0 to 3 with patterns 5, 0, 0 and 2 rank as 2, 1, 3, 0.

Pixel beats
~~~~~~~~~~~

After the descriptors come, for each group g in order, for each input row y
from 0 to H-1, for each slot s from 0 to S(g)-1, the slot row as
ceil(W/8) beats, word 0 first. Bits [64i+8b+7:64i+8b] of word w hold pixel
column 8w+b of row y of the channel of rank 64g+4s+i. ``act_tkeep[8i+b]`` is
set where that channel exists and 8w+b < W. ``act_tuser[10:2]`` is 64g+4s.
``act_tlast`` is set on the last pixel beat of the layer, or on its last
descriptor beat where no channel is live.

The engine writes a byte as zero where its ``tkeep`` bit is clear, where its
column is at or beyond W, or where its slot is empty, so that no pixel of a
neighbouring slot or a stale row can reach a window.

Checks and recovery
~~~~~~~~~~~~~~~~~~~

The engine knows the type and count of every beat from the header. A beat of
another type than expected, or ``act_tlast`` on another beat than the last,
sets ``STATUS.FRAME_ERR`` and the beat is used as the expected type. With
``CTRL.CHECK_ORDER`` set, a descriptor or pixel beat, or a beat used as one,
whose ``act_tuser[10:2]`` differs from the expected number sets
``STATUS.ORDER_ERR``.

From release 1.2 a missing ``act_tlast`` is checked as well. The last beat of
a layer (its last pixel beat, or its last descriptor beat where no channel is
live) that is accepted with ``act_tlast`` low sets ``STATUS.FRAME_ERR``. The
beat still ends its layer, and the next beat is taken as a header, so the
next layer is taken whole. ``act_tlast`` high on the last beat sets no
flag. Release 1.1 and earlier do not check a missing ``act_tlast``.

After ``rst_n`` the engine accepts and discards beats (``STATUS.DISCARDING``
set) until a header beat arrives, which starts a layer. While it discards,
``act_tready`` is as at a header (it follows ``CTRL.ENABLE``, and is low in
the cycles after a ring access given under Layer sequencing and flow
control), because any beat may be the header, and the beats, the header that
ends it included, are not checked. A producer that was not reset therefore
finishes its layer into the void, and the next layer is taken whole.

Arithmetic
----------

Output pixel (y, x) of a channel with weights w0..w3, pattern p, bias b,
scale m and shift n is::

    acc = b + sum over k of w[k] * in[y + dy[k] - 1][x + dx[k] - 1]   (32 bits, wraps)
    t   = acc * m                                                       (signed times unsigned)
    t   = (t + 2^(n-1)) >> n   for n > 0, arithmetic shift; t unchanged for n = 0
    out = min(127, max(-128, t))

Inputs outside the tile (row -1, row H, column -1, columns W and above) are
zero. Tap t of the 3x3 window has dy = t div 3 and dx = t mod 3, and the
pattern lists its four taps in order k = 0..3:

.. list-table::
   :header-rows: 1

   * - pattern
     - taps
   * - 0
     - 0, 1, 3, 4
   * - 1
     - 1, 2, 4, 5
   * - 2
     - 3, 4, 6, 7
   * - 3
     - 4, 5, 7, 8
   * - 4
     - 1, 3, 4, 5
   * - 5
     - 1, 4, 5, 7
   * - 6
     - 3, 4, 5, 7
   * - 7
     - 1, 3, 4, 7

Result stream
-------------

The result stream has the layout of the pixel beats, for output rows: for
each group, for each output row y from 0 to H-1, for each slot, ceil(W/8)
beats. ``res_tkeep`` is set exactly where the channel exists and the column
is below W, and bytes with ``res_tkeep`` clear are zero. ``res_tuser[1:0]``
is 0 and ``res_tuser[10:2]`` is 64g+4s. ``res_tlast`` marks the last result
beat of a layer. A layer with no live channel gives no result beat.

The engine holds up to 128 result beats in its staging buffer, and issues a
word of work only when the buffer has a free place for it and for every word
already in flight. ``res_tready`` may therefore stay low for any time without
loss. While it is low the engine stops taking pixel beats once its line
buffers are full.

Layer sequencing and flow control
---------------------------------

``act_tready`` is low in these cases, and high otherwise:

- during ``rst_n`` and its synchronizer cycles;
- at a header, while ``CTRL.ENABLE`` is clear;
- at a header, in the cycle after a ring access reaches the core, and in the
  cycle after that for a write to ``CTRL`` that met a header that could move,
  so that a write to ``CTRL`` is executed in a cycle in which no header moves;
- at a header, while the scheduler has not yet read the last descriptor of
  the layer before (the descriptor SRAMs hold one layer), which can take a
  few cycles after the last descriptor read while the empty lanes of the last
  slot are loaded;
- for one cycle after the last descriptor beat of a layer, while the engine
  decides from that beat whether a pixel beat or the next header follows;
- at a pixel beat whose line-buffer bank still holds a row that the engine
  needs. Input row m of the layer's row sequence (counted over all groups)
  fills bank m mod 4, and waits until output row m-3 has been issued.

The engine computes output row r of a group once input row r+1 (or row r, for
the last row) has been written, and its slot s of the next group once the
slot's descriptor has reached the lane weight store. A group's descriptors are
loaded while the last row of the previous group runs, entry s after slot s of
that row has started. Rows of a layer use that layer's W and H, even while
the next layer's header and descriptors arrive.

With W a multiple of 8, beats offered every cycle and ``res_tready`` high, the
engine gives one result beat a cycle (with ``LANES`` below 8, ceil(8n /
``LANES``) cycles for a slot row of n words), apart from the first row of each
group for W below 33, whose slots take up to 4 cycles each because the walk
loads 4 entries a slot (at W = 8 this costs about 30 cycles a group), and a gap
of at most C/2 + 3 cycles at each layer boundary while the next layer's
descriptors arrive.

The ring node
-------------

The ring carries 8-bit bytes on ``ring_clk``. Every byte that enters with
``ring_in_valid`` leaves on ``ring_out_data`` exactly 8 ``ring_clk`` cycles
later, changed as below, and the node never stalls or drops a byte outside
its own reset. A frame is 7 bytes on consecutive cycles with
``ring_in_valid`` high. A run of valid bytes is cut into frames from its
first byte, and a shorter remainder passes unchanged and is not executed.

.. list-table::
   :header-rows: 1

   * - byte
     - field
   * - 0
     - op [7:6] (0 read, 1 write, 2 response, 3 reserved) and hop count [5:0]
   * - 1
     - register number
   * - 2 to 5
     - data, least significant byte first
   * - 6
     - status

A read or write frame with a hop count above 0 leaves with the count less
one. One with a hop count of 0 is for this node: it leaves as a response
(op 2, hop 0), with the read data in bytes 2 to 5 for a successful read and
the status in byte 6. A response frame, and a reserved frame with a hop
count above 0, pass unchanged. A reserved frame with a hop count of 0 is
answered as a response with ERROR.

An access that was sent is answered as in reset if the node sees the core
reset, or has no acknowledge yet, when its answer is fixed: when byte 2
leaves for a read, and when byte 6 leaves for a write.

.. list-table::
   :header-rows: 1

   * - status
     - name
     - meaning
   * - 0
     - OK
     - executed
   * - 1
     - RETRY
     - not executed, because the previous access of this node was still in
       flight
   * - 2
     - IN_RESET
     - not executed, or its effect cleared, because the core was in reset
   * - 3
     - BUSY
     - a write to ``CTRL`` while a layer runs, not executed
   * - 4
     - ERROR
     - an unknown register, a write to a read-only register or op 3 at
       hop 0, not executed

A read is sent to the core after byte 1, or up to two bytes later while the
previous access of the node is still open, and a write after byte 6, so that
a 6-byte remainder is never executed. Both go by a request and acknowledge
handshake with toggle synchronizers and held data.
The core executes it within a few ``clk`` cycles, and a write to ``CTRL`` one
cycle later where a header could move in its first cycle. The acknowledge is
back in time for the response for every clock ratio that the requirements
allow. RETRY is given only to a read whose byte 3, or a write whose byte 6,
arrives while the node's previous access is unacknowledged, which the allowed
clock ratios never give.

The node takes the response from the core side in the first ``ring_clk``
cycle in which it sees the acknowledge, and keeps it. Only the node's own
registers and synchronizer outputs decide an answer, so each answer is either
OK with the register's value or IN_RESET, and a ring reset alone cannot turn
an executed access into IN_RESET. In reset a read or write is answered
IN_RESET rather than ERROR, and op 3 at hop 0 is always answered ERROR.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - number
     - name
     - access
     - reset
     - fields
   * - 0
     - ``ID``
     - read
     - 0x44574301
     - constant
   * - 1
     - ``CTRL``
     - read, write (BUSY while a layer runs)
     - 0x3
     - [0] ENABLE, take new headers; [1] CHECK_ORDER, compare ranks
   * - 2
     - ``STATUS``
     - read, write 1 to clear
     - 0x8
     - [0] BUSY (read only); [1] ORDER_ERR; [2] FRAME_ERR; [3] DISCARDING
       (read only)
   * - 3
     - ``LAYERS``
     - read
     - 0
     - layers that have ended, modulo 2^32
   * - 4
     - ``RESULT_BEATS``
     - read
     - 0
     - result beats sent, modulo 2^32
   * - 5
     - ``LIVE``
     - read
     - 0
     - [9:0] live channels of the latest layer, counted as its descriptors
       arrive
   * - 6
     - ``SCRATCH``
     - read, write
     - 0
     - free for software

Other bits read as 0 and are ignored on write. A layer runs
(``STATUS.BUSY``) from its header beat to its last result beat, or to its
last descriptor beat where no channel is live, and ends there. Two layers
that end in the same cycle both count in ``LAYERS``. A write to ``CTRL`` that
meets a header is answered BUSY where the header moved first, and is
otherwise executed before the header can move, which then sees the new
``CTRL.ENABLE``. A beat shows in ``STATUS``, ``LAYERS``, ``RESULT_BEATS`` and
``LIVE`` at most two ``clk`` cycles after it moves. ``STATUS`` reads 0x8
after a core reset, because the engine discards beats until the first
header. Where a write to ``STATUS`` clears a bit in the same cycle as the
engine sets it, the bit stays set. A counter read in the cycle that it
counts gives either value.

Fabric pass-through
-------------------

``fab_s_data`` and ``fab_s_valid`` pass exactly two flop stages and leave as
``fab_n_data`` and ``fab_n_valid``. ``fab_n_credit`` passes two stages and
leaves as ``fab_s_credit``. These flops have no reset and no clock gate, so
a core reset never drops a beat or a credit. The link owner clears them by
holding ``fab_s_valid`` and ``fab_n_credit`` low for two cycles in its own
reset, and every output is known two cycles after that.

Test
----

With ``scan_en`` high every flop but the reset synchronizers shifts on its
chain, and clock gates pass the clock. ``test_mode`` bypasses the reset
synchronizers and must be high throughout scan. Chains are stitched by
location, each in one clock domain and at most 512 flops long. In function
``scan_en`` and ``test_mode`` are low and ``scan_out`` carries no meaning.

Ports of dwc_slice
------------------

The slice is a hardened partition placed four times. Every input is
registered right behind its pin and every output comes from a register. All
four copies get the same command in the same cycle, and the top delivers
each one through the same number of registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronous reset from a top register
   * - ``fill_valid``
     - in
     - 1
     - write one line-buffer word
   * - ``fill_bank``
     - in
     - 2
     - bank of the write
   * - ``fill_addr``
     - in
     - 8
     - slot [7:4] and word [3:0]
   * - ``fill_data``
     - in
     - 64
     - 8 pixels, already zeroed where needed
   * - ``cmd_read``
     - in
     - 1
     - read the three row banks at ``cmd_addr``
   * - ``cmd_addr``
     - in
     - 8
     - slot [7:4] and word [3:0] of the read
   * - ``cmd_banks``
     - in
     - 6
     - banks of rows r-1 [1:0], r [3:2] and r+1 [5:4]
   * - ``cmd_rows``
     - in
     - 3
     - rows r-1 [0], r [1] and r+1 [2] lie inside the tile
   * - ``cmd_emit``
     - in
     - 1
     - give the result of the centre word
   * - ``cmd_desc_valid``
     - in
     - 1
     - write one lane weight store entry
   * - ``cmd_desc_slot``
     - in
     - 4
     - entry number
   * - ``cmd_desc_data``
     - in
     - 89
     - live [88], shift [87:83], scale [82:67], bias [66:35], pattern
       [34:32], w3 to w0 [31:0]
   * - ``pix_valid``
     - out
     - 1
     - a result word
   * - ``pix_data``
     - out
     - 64
     - 8 result pixels, column 8w+b in bits [8b+7:8b]
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - the slice's chains

Command stream
~~~~~~~~~~~~~~

The reads of a slice form one stream of words in processing order. The centre
word is the word read by the latest read before the current command. A
command with ``cmd_emit`` gives the result word of the centre word, whose
left neighbour pixel is the last pixel of the word read before it (zero when
the centre word is word 0 of its slot) and whose right neighbour pixel is the
first pixel of the word read by the same command (zero when that command does
not read, or reads word 0 of a slot). The top therefore starts a slot row with
a read alone, or with the read of its word 0 in the command that emits the
last word of the slot before, and emits the last word of a slot with no read
or with the read of the next slot's word 0. ``cmd_banks`` and ``cmd_rows`` go
with each read. When ``cmd_emit`` gives word 0 of slot s, the slice copies
entry s of its lane weight store into the lanes' operand registers, and the
entry may be written again from the next cycle.

The line-buffer write of a fill and the read of a command that arrive in the
same cycle reach their SRAMs in the same cycle, and the top never reads the
bank that it fills. A descriptor reaches the lane weight store the cycle after
it reaches the slice pins. The result of an emit leaves on ``pix_data``
exactly ``SLICE_LATENCY`` cycles (a constant of the package) after the
command reaches the pins. The slice has no backpressure.

With ``LANES`` below 8 the lanes take ``LANES`` pixels of a slot row a cycle,
from pixel 0 of every slot, so a word takes them one or two cycles. Both the
slice and the top keep the offset o of the lanes into the next word emitted,
which is 0 after reset. A word emitted with o + ``LANES`` < 8 takes two
cycles, and the top then gives no emit in the next cycle. After the emit o
becomes 0 if the word is the last of its slot, and otherwise
o + ``LANES`` - 8, or o + 2 ``LANES`` - 8 for a word that took two cycles.
``SLICE_LATENCY`` is then 11.

SRAM models
-----------

The kit's simulation views of ``fakeram_256x64`` and ``fakeram_256x128`` OR
each write into the old word, and ``fakeram7_64x256`` has an empty view. The
project's own models, in ``rtl/models/``, keep the macros' names and pins,
overwrite on write, return X while ``ce_in`` is low and corrupt the whole
array on an unknown address or write enable while ``ce_in`` is high. They
serve RTL and netlist simulation and are named as the macros' models for
sign-off.
