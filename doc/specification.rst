Segmented-memory readout engine: specification
================================================

The engine reads trigger segments out of four LPDDR5X channels and sends
them to the host DMA as one 256-bit AXI4-Stream, either merged in timestamp
order over all four channels or from one channel per pass. It runs on
``core_clk`` at 937.5 MHz, with the register block on ``cfg_clk``, which is
``core_clk`` divided by two outside the block.

The block has three levels. ``readout_top`` holds the register block, the
pass control, every port stage and the data spine. It instantiates four
``bank_slice`` partitions (``u_bank0`` to ``u_bank3``, one per channel) and
one ``formatter`` (``u_formatter``). The ports, registers and the order of
events that meet on one resource are given in the interface description.
This document fixes the behaviour behind them and the contracts between
the levels.

.. note::

   Sections marked *contract* fix what the partitions and the top rely on
   in each other. A change there changes both sides.

Data formats
------------

Descriptor
~~~~~~~~~~

Each channel's index is an array of 128-bit descriptors in that channel's
memory, read little-endian (bit 0 is bit 0 of the lowest byte).

========== ======= ==========================================================
bits       field   meaning
========== ======= ==========================================================
63:0       ts      timestamp of the trigger, unsigned
95:64      addr    byte address of the segment in this channel
112:96     len     segment length in bytes
119:113    --      ignored
121:120    channel channel that holds the segment
127:122    --      ignored
========== ======= ==========================================================

A descriptor is malformed, and is dropped and counted in the channel's
malformed counter, when ``len`` is below 64 or above 65,536 or not a
multiple of 8, when ``addr`` is not a multiple of 32, or when ``channel`` is
not the slice's own channel. A descriptor beat that returns with an error
response is dropped as malformed too, and also counts as a read error.

DRAM address map
~~~~~~~~~~~~~~~~

Column bits [10:0], bank [14:11], row [31:15]. A page is 2 KB. Every data
read stays inside one page, so each read opens exactly one row.

Output stream
~~~~~~~~~~~~~

The stream is a sequence of 8-byte lanes. Lane *k* of a beat is
``tdata[64k+63:64k]``, and the bytes of a lane are little-endian. Each
segment is sent as a header lane, an optional full-timestamp lane, and then
the segment's bytes in address order (``len/8`` lanes). Lanes are packed
without gaps across segment boundaries, so a beat can hold the end of one
segment and the start of the next.

========== ============ ======================================================
bits       field        meaning
========== ============ ======================================================
16:0       len          segment length in bytes
18:17      channel      channel the segment came from
19         prev_error   a read of the previous segment in the stream returned
                        an error response
20         full_ts      the next lane holds the full 64-bit timestamp
21         first        first segment of the pass
31:22      --           zero
63:32      delta        timestamp minus the previous segment's timestamp
========== ============ ======================================================

The first segment of a pass always carries ``first`` and ``full_ts`` with
``delta`` zero. A later segment carries ``full_ts`` with ``delta`` zero when
its delta is 2^32 or more. Otherwise the delta field holds the difference
and no timestamp lane follows. ``prev_error`` of the first segment of a
pass is zero.

Every beat has ``tkeep`` all ones except the last beat of a pass, which
carries ``tlast``. That beat holds the lanes left over after the last full
beat (0 to 3 lanes, ``tkeep`` set in groups of 8 bits from lane 0). When no
lane is left, including a pass that sends no segment at all, the last beat
has ``tkeep`` zero. A full beat always leaves as soon as it is complete, so
the lanes of the ``tlast`` beat follow from the byte count alone.

The read error of the last segment of a pass has no later header to carry
it. It is reported in the status bit ``last_error``.

Order of segments
~~~~~~~~~~~~~~~~~

Within a slice, segments leave in the order that the sort window releases
them (see below). Merged passes pick the smallest head timestamp among the
four slices, and equal timestamps go out in channel order, channel 0 first.
A single-channel pass sends that channel's segments alone.

Bank slice
----------

Descriptor fetch
~~~~~~~~~~~~~~~~

At start, ``desc_fetch`` reads ``count`` descriptors from ``base`` on read ID
16, in bursts of up to 16 beats (256 B). ``base`` must be a multiple of 256;
its low eight bits are ignored. A burst is issued only while the descriptor
FIFO (the descriptor SRAM, 256 entries) has room for all of it, counting the
bursts already in flight. Descriptor reads share the AR port with data
reads and take priority over them.

Sort window (drop rule)
~~~~~~~~~~~~~~~~~~~~~~~

The window holds up to ``SORT_DEPTH`` descriptors ordered by timestamp. Its
behaviour is exactly that of this sequential model, which the reference
model implements:

1. For each well-formed descriptor *d*, in index order: if the window is
   full, release its oldest entry first. Then, if a descriptor has been
   released in this pass and ``d.ts`` is smaller than the last released
   timestamp, drop *d* (count it and pulse ``drop``). Otherwise insert *d*
   after every entry with a timestamp less than or equal to its own.
2. When the index is exhausted, release the remaining entries oldest first.

Equal timestamps in one channel therefore leave in index order. The
hardware may take several cycles per descriptor, and the release can be
held by the planner, but the sequence of released and dropped descriptors
is always the model's.

Read planning and scheduling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each segment covers ``ceil(len/32)`` whole 32-byte lines from its address.
The planner turns released segments into reads of whole lines, at most 16
lines (512 B) each and never across a 2 KB page. A segment that starts
exactly where the previous released segment's last line ends is coalesced
into the same read while the read stays within those limits. Each read
reserves its lines in the return buffer in order (256 lines, used as a
ring) and takes read ID ``n`` from 0 to 15 in round-robin order; an ID is
reused only after the last beat of its earlier read has been written.

The scheduler holds up to 16 reads that have not been issued. Each cycle it
issues the oldest read whose bank has the row open that the read needs,
else the oldest read. A bank's open row is the row of the last read issued
to that bank in this pass (none after start). With ``strict_age`` set, it
always issues the oldest read. An issue that passes over the oldest read
is a bypass event: it pulses ``bypass`` and is counted.

Every read has ``arlen`` = 2 x lines - 1 (beats of 16 B), so every burst has
an even number of beats.

Return buffer
~~~~~~~~~~~~~

Beat ``b`` of a read with first line ``L`` is the ``b mod 2`` half of line
``L + b/2``. The controller may return the reads of different IDs in any
order, but the beats of one read are contiguous (read data is not
interleaved between IDs). The skid pairs the two beats of a line and writes
both SRAMs in one cycle. A line whose beat returned with an error response
is marked in error. Lines drain strictly in order, one per credit.

Slice output *(contract)*
~~~~~~~~~~~~~~~~~~~~~~~~~

``ann_*`` presents the oldest released segment that the formatter has not
taken yet: ``ann_valid``, ``ann_ts``, ``ann_len``. ``ann_tag`` toggles each
time the slice's outputs first show the state after a take (the next
segment, no segment yet, or the end mark), and only then. The formatter
pulses ``ann_take`` once for the segment it takes, then ignores the slice's
announcement until ``ann_tag`` has changed. ``ann_end`` is high while ``ann_valid`` is low and
the slice will present no further segment in this pass (its window is
exhausted and every released segment has been taken).

``line_avail`` pulses once for each line that becomes available, in drain
order: a line is available when it and every line before it in the ring are
fully written. The formatter counts these tokens per slice.

``line_credit`` asks for the next line. The slice must have announced it
available. The line leaves on ``line_valid``, ``line_data`` and
``line_error`` exactly two edges after the credit is captured in the
slice's input flop: the drain read is issued in the cycle after capture and
has priority over any write, and the SRAM output is registered in the
slice's output flop. ``line_data`` and ``line_error`` are zero while
``line_valid`` is low, so that the top can merge the four slices with an
OR. Lane ``k`` of ``line_data`` is bytes ``8k`` to ``8k+7`` of the line.

Links between the top and the partitions *(contract)*
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition port is driven by a flop, or drives a flop, with no logic
between the flop and the pin (clock, reset tree and scan aside). Handshakes
between the top and a partition therefore use a may-send signal in place of
an AXI ready: the sender launches one item per cycle, as a one-cycle
``valid`` with its payload, only in a cycle in which its registered copy of
the receiver's may-send flag is high, and the receiver takes every launched
item. The receiver lowers the flag while as many entries are still free as
the round trip can deliver.

============================= ========== ========== =========== ==========
link                          sender     receiver   flag        entries
============================= ========== ========== =========== ==========
read address (``mem_ar*``)    slice      top stage  mem_arready 4, lowered
                                                                at 3 free
read data (``mem_r*``)        top stage  slice      mem_rready  8, lowered
                                                                at 4 free
stream (``dma_t*``)           formatter  top stage  dma_tready  8, lowered
                                                                at 4 free
============================= ========== ========== =========== ==========

The sizes are ``AR_STAGE_*``, ``R_SKID_*`` and ``DMA_STAGE_*`` in the
package. The top passes ``mem_rready`` to the pin through its port flop, so
at most four beats arrive after the slice lowers it, and the top's read
data stage forwards each accepted beat to the slice without a buffer of
its own. At the pins the port stages follow the AXI rules: outputs come
from flops, data inputs go straight into flops, and an input ready only
enables the output registers (a standard register slice).

The spine carries the announcements, line tokens, credits and lines
through exactly one register stage in each direction. The top merges the
four slices' ``line_valid``, ``line_data`` and ``line_error`` with an OR
after that stage. Pass control (``ctl_*``) and status (``sts_*``) pass
through registers in the top as well. The pass ends, ``busy`` falls and
``done`` is set when the ``tlast`` beat is accepted at the ``dma_`` port.

Formatter
---------

Merge and credits *(contract)*
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge takes the segment whose announcement has the smallest timestamp
(channel order on ties) among the participating slices. It waits while a
participating slice has neither a valid announcement nor ``ann_end``. In a
single-channel pass only ``ctl_channel`` participates. When every
participating slice shows ``ann_end``, the pass is complete.

Credits are issued one per cycle at most, over all slices together. A
credit for slice *s* is issued only while the formatter holds an unspent
``line_avail`` token from *s*, and only for the lines of the segment on the
stream, so lines always arrive in stream order. A line arrives at the
formatter's input flop exactly ``CREDIT_LATENCY`` (6) edges after its credit
left the formatter's output flop, so the formatter knows which segment and
line every arriving beat belongs to. The credits of the next segment may
follow the current segment's last credit in the next cycle, which keeps the
stream gap-free without any ready signal on the spine.

Staging space is counted in lanes. A credit is issued only when at least
four lanes are free, and the header lane (and timestamp lane) of a segment
is charged against the same space when its first credit is issued.

Staging
~~~~~~~

Two single-port 64x256 SRAMs form a 128-beat FIFO, even beats in one and
odd beats in the other, with a two-entry register FIFO on each side.

Top
---

Resets *(contract)*
~~~~~~~~~~~~~~~~~~~

Both resets are synchronous and active low. The handshake flops of each
port stage (valid, ready and skid counts) take the reset pin itself. The
rest of the logic of that domain gets the reset through ``RESET_PIPE`` (2)
pipe flops and a registered tree, one flop stage in the top and one inside
each partition. Every ready output of a port stays low until the delayed
reset has released all the logic behind that port, so no port accepts a
transfer while the logic behind it is in reset.

Minimum reset lengths: ``core_rst_n`` 16 ``core_clk`` cycles, ``cfg_rst_n``
8 ``cfg_clk`` cycles. A core reset alone clears all pass state, the
counters and every core port stage, and ends any pass without ``tlast``
(the controllers and the DMA share this reset). The registers keep their
values. A cfg reset alone returns the registers to their reset values and
clears the register port stage. A running pass is not disturbed, because
its configuration was copied at start. The counters live on ``core_clk``
and survive.

Pass control
~~~~~~~~~~~~

Start (ignored while busy) copies the configuration, clears the windows,
FIFOs, counters, heads and the last released timestamp, and starts the
participating slices. Abort (ignored while idle) stops the sort windows
from releasing, lets the segment on the stream finish, lets every planner
finish the segment it is planning and issues all planned reads, waits until
every slice is quiet, then flushes the slices and the formatter (discarding
announcements and buffered lines) and ends the stream with ``tlast``.
