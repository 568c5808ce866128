Segmented-memory readout engine: specification
================================================

The engine reads trigger segments out of four LPDDR5X channels and sends
them to the host DMA as one 256-bit AXI4-Stream, either merged in timestamp
order over all four channels or from one channel per pass. It runs on
``core_clk`` at 937.5 MHz, with the register block on ``cfg_clk``, which is
``core_clk`` divided by two outside the block.

The acquisition writer stores each segment (64 B to 64 KB) in one channel
and appends a 128-bit descriptor for it to that channel's index. For each
channel we fetch the index, put the descriptors back into timestamp order
in a small window, read the segments in an order that suits the DRAM, and
restore their order in a return buffer. The formatter then merges the four
channels by timestamp, puts an 8-byte header in front of each segment and
packs the bytes into full 32-byte beats.

The block has three levels. ``readout_top`` holds the register block, the
pass control, every port stage and the data spine. It instantiates four
``bank_slice`` partitions (``u_bank0`` to ``u_bank3``, one per channel) and
one ``formatter`` (``u_formatter``). The ports, registers and the order of
events that meet on one resource are given in the interface description.
This document fixes the behaviour behind them and the contracts between
the levels.

The data flows from south to north, and the commands from the register
block reach every partition through ``readout_ctrl``:

::

    mem0_ to mem3_ ports, south edge
        |
    AR and R port stages (top)
        |
    bank_slice x4: desc_fetch, sort_window, read_planner,
                   read_scheduler, return_buffer, slice_out
        |                                          ^
        | announcements, line tokens, lines        | takes, credits
        v                                          |
    spine stages (top), one each way, lines merged with an OR
        |                                          ^
        v                                          |
    formatter: merge, header, pack, staging, stream_out
        |
    dma_ port stage (top), then the dma_ port, north edge

    reg_ port -> reg_block (cfg_clk) -> readout_ctrl (core_clk) -> ctl_*, sts_*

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

For example, address ``0x00A3_5840`` is column ``0x040`` of bank 11 in row
``0x146``. A 512 B read from there ends at ``0x00A3_5A3F``, in the same
page. Addresses are computed modulo 2^32, for segment data and index alike.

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
pass is zero. Because each slice releases its segments in timestamp order
and the merge always takes the smallest head, the delta cannot be negative.

Every beat has ``tkeep`` all ones except the last beat of a pass, which
carries ``tlast``. That beat holds the lanes left over after the last full
beat (0 to 3 lanes, ``tkeep`` set in groups of 8 bits from lane 0). When no
lane is left, including a pass that sends no segment at all, the last beat
has ``tkeep`` zero. A full beat always leaves as soon as it is complete, so
the lanes of the ``tlast`` beat follow from the byte count alone. Lanes that
``tkeep`` leaves out are zero.

The read error of the last segment of a pass has no later header to carry
it. It is reported in the status bit ``last_error``.

As an example, take a pass that sends a 64 B segment from channel 0 with
timestamp 1,000 and then a 96 B segment from channel 1 with timestamp
1,500. The stream carries 23 lanes:

====== ========================== ===========================================
lanes  value                      content
====== ========================== ===========================================
0      ``0x0000_0000_0030_0040``  header: first, full_ts, channel 0, len 64
1      ``0x0000_0000_0000_03E8``  full timestamp 1,000
2-9                               the 64 bytes of the first segment
10     ``0x0000_01F4_0002_0060``  header: delta 500, channel 1, len 96
11-22                             the 96 bytes of the second segment
====== ========================== ===========================================

That makes five full beats and a ``tlast`` beat with lanes 20 to 22 and
``tkeep`` ``0x00FF_FFFF``. ``PASS_SEGMENTS`` reads 2 and ``PASS_BYTES_LO``
reads 160 afterwards.

Order of segments
~~~~~~~~~~~~~~~~~

Within a slice, segments leave in the order that the sort window releases
them (see below). Merged passes pick the smallest head timestamp among the
four slices, and equal timestamps go out in channel order, channel 0 first.
A single-channel pass sends that channel's segments alone.

Bank slice
----------

A bank slice serves one channel. Its units form a pipeline from the index
to the return buffer, and the lines leave it only on credits from the
formatter.

================== ===========================================================
unit               job
================== ===========================================================
``desc_fetch``     reads the channel's index on read ID 16, checks each
                   descriptor and writes the good ones into the descriptor
                   FIFO (one 256x128 SRAM)
``sort_window``    keeps ``SORT_DEPTH`` descriptors in timestamp order and
                   releases the oldest, or drops a descriptor that arrives
                   too late
``read_planner``   turns released segments into reads of whole lines,
                   coalescing neighbours, and reserves their lines in the
                   return buffer
``read_scheduler`` holds 16 reads and issues one a cycle, open row first,
                   else the oldest
``return_buffer``  pairs the returned beats into 32-byte lines in two
                   256x128 SRAMs and drains them in order
``slice_out``      announces released segments to the formatter and sends
                   lines against its credits
================== ===========================================================

Read addresses leave through one output flop, shared by ``desc_fetch`` and
``read_scheduler`` with descriptor reads first, towards the top's AR stage.
Read data comes from the top's R port flop straight into the slice's R skid
(8 beats). Beats with ID 16 go to ``desc_fetch``, all others to the return
buffer. A released segment goes to the planner and to ``slice_out`` in the
same cycle, so the formatter learns of a segment long before its data
arrives. ``slice_out`` keeps the released segments that have not been
taken in a small queue (eight entries) behind the announcement register,
and the window releases only while the queue has room. At 512 B segments
that lets the planner run about 4 KB ahead of the stream, far more than a
read's latency.

Descriptor fetch
~~~~~~~~~~~~~~~~

At start, ``desc_fetch`` reads ``count`` descriptors from ``base`` on read ID
16, in bursts of up to 16 beats (256 B). ``base`` must be a multiple of 256;
its low eight bits are ignored. The last burst is shorter when ``count`` is
not a multiple of 16. A burst is issued only while the descriptor FIFO (the
descriptor SRAM, 256 entries) has room for all of it. One descriptor burst
is outstanding at a time, which keeps a port within 17 outstanding
reads (the interface description, Memory read ports). Descriptor
reads share the AR port with data reads and take priority over them.

The malformed check is made on each beat as it arrives, before the FIFO
write. A malformed descriptor does not reach the window.

Sort window (drop rule)
~~~~~~~~~~~~~~~~~~~~~~~

The window holds up to ``SORT_DEPTH`` descriptors ordered by timestamp, and
``SORT_DEPTH`` is 17. Its behaviour is exactly that of this sequential model, which the reference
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

Every entry compares its key with the incoming timestamp in the same
cycle, and the insertion point follows from those compare bits, so finding
it takes one cycle at any depth.

For example, an index with timestamps 100 to 117 in order fills the window
with 100 to 116. The eighteenth descriptor releases 100 and is inserted. If the next descriptor has timestamp 100, it first
releases 101, because the window is full, and is then dropped, since 100 is
below the last released timestamp. Note that the release comes before the
check, so a descriptor can be dropped by an entry that was still in the
window when it arrived.

Read planning and scheduling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each segment covers ``ceil(len/32)`` whole 32-byte lines from its address.
The planner turns released segments into reads of whole lines, at most 16
lines (512 B) each and never across a 2 KB page. Inside a segment, a read
ends only at 16 lines or at a page end. A segment that starts
exactly where the previous released segment's last line ends is coalesced
into the same read while the read stays within those limits. Between
segments the planner holds its open read for the next segment only while
the slice's announcement queue has room for it. With the queue full, the
next segment cannot be released until the formatter takes an announcement,
which may wait for this read's lines, so the read is issued as it stands.
Where reads are cut therefore depends on the stream's timing. Each read
reserves its lines in the return buffer in order (256 lines, used as a
ring) and takes read ID ``n`` from 0 to 15 in round-robin order; an ID is
reused only after the last beat of its earlier read has been written.

Since segments start on a line and coalescing only joins a segment that
starts on the next line, every line belongs to one segment. The unused end
of a segment's last line is read and drained but not sent.

The scheduler holds up to 16 reads that have not been issued. Each cycle it
issues the oldest read whose bank has the row open that the read needs,
else the oldest read. A bank's open row is the row of the last read issued
to that bank in this pass (none after start). With ``strict_age`` set, it
always issues the oldest read. An issue that passes over the oldest read
is a bypass event: it pulses ``bypass`` and is counted.

The scheduler issues a data read only while at most 96 data beats are
outstanding, so never more than 128 are. The controller may return what it
holds in any order, while the return buffer drains in order, so without
this limit the read that the next segment needs could come back behind
fifteen others (stalls of over 200 cycles were seen in the bench). The
limit is a registered bit and stays off the one-cycle pick. Descriptor
reads are not counted.

Every read has ``arlen`` = 2 x lines - 1 (beats of 16 B), so every burst has
an even number of beats.

The pick must complete in one cycle, because the controller can take a
command every cycle. To fit, each queue entry keeps a registered row-hit
bit, set at insertion from the bank's open row. A pairwise same-bank and
same-row matrix is written when a read is inserted, and on each issue the
bits of the reads that share the issued read's bank are updated from it. The
pick is then an age-matrix select over registered bits. The force-oldest
select comes straight from the ``strict_age`` flop, and the bypass event is
registered before it is counted. Both are kept as flops for the B1 stepping
(integration notes, B1 stepping).

Return buffer
~~~~~~~~~~~~~

Beat ``b`` of a read with first line ``L`` is the ``b mod 2`` half of line
``L + b/2``. The controller may return the reads of different IDs in any
order, but the beats of one read are contiguous (read data is not
interleaved between IDs). The skid pairs the two beats of a line and writes
both SRAMs in one cycle. A line whose beat returned with an error response
is marked in error. Lines drain strictly in order, one per credit.

The R skid holds 8 beats and lowers ``mem_rready`` while 4 are still free.
A drain reads both SRAMs and has priority over a write, so a line costs one
write cycle and one drain cycle. While a slice streams a segment it
drains every cycle and its channel waits. While it only refills, a line is
written every second cycle at the channel's 16 B a cycle.

Slice output *(contract)*
~~~~~~~~~~~~~~~~~~~~~~~~~

``ann_*`` presents the oldest released segment that the formatter has not
taken yet: ``ann_valid``, ``ann_ts``, ``ann_len``. ``ann_tag`` toggles each
time the slice's outputs first show the state after a take (the next
segment, no segment yet, or the end mark), and only then. The formatter
pulses ``ann_take`` once for the segment it takes, then ignores the slice's
announcement until ``ann_tag`` has changed. ``ann_end`` is high while
``ann_valid`` is low and the slice will present no further segment in this
pass (its window is exhausted and every released segment has been taken).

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

Formatter
---------

The formatter turns the four slices' line streams into the output stream.

================ =============================================================
unit             job
================ =============================================================
``merge``        keeps each slice's announced head, picks the next segment,
                 issues the credits and tags each arriving line with its
                 segment and position
``header``       forms the header lane and the optional timestamp lane
``pack``         shifts lanes into place and assembles full beats
``staging``      a 128-beat FIFO in two 64x256 SRAMs
``stream_out``   drives the stream towards the top's ``dma_`` stage and marks
                 the last beat of a pass
================ =============================================================

A line enters at the input flop, gets its segment and position in the
merge stage, then its header lanes and lane shift in the next stage, and
is written into staging as part of a beat. The path is given edge by edge
under Throughput and latency.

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

Staging space is counted in lanes. A credit is issued only while at least
six lanes are free, room for a whole line and for a header and a timestamp
lane. A credit charges the lanes that its line brings (four, or those of a
segment's short last line), and a segment's first credit also charges its
header lane and timestamp lane against the same space. Checking four free
lanes alone is not enough: a first credit with five lanes free and a
timestamp lane to charge would overflow the space.

Picking ahead
~~~~~~~~~~~~~

The merge picks the next segment, and pulses its ``ann_take``, while the
current segment's credits are still going out, so that the first credit of
the next segment can follow the last of the current one. From a take to the
refreshed announcement at the merge there are about six edges (output
flop, spine, slice input flop, the slice's announcement flops, spine,
formatter input flop). A segment of 512 B has 16 credits, which leaves
room for that loop.

Header and pack
~~~~~~~~~~~~~~~

``header`` keeps the timestamp of the previous segment and whether any of
its lines arrived with ``line_error``. It forms the header of the next
segment from these, as given under Output stream, when that segment's first
line arrives. ``pack`` holds up to three lanes left from the previous beat,
shifts the new lanes behind them by whole lanes, and passes on each beat as
soon as its four lanes are complete. Lengths are multiples of 8 bytes and
segments start on a line, so no byte shifting is needed.

Staging
~~~~~~~

Two single-port 64x256 SRAMs form a 128-beat FIFO, even beats in one and
odd beats in the other, with a two-entry register FIFO on each side.

The space count covers everything from the credit to the stream: 512 lanes
of staging and the register FIFOs, less one beat kept for the ``tlast``
beat, so 508 lanes are counted. A lane is charged when its credit (or its
segment's first credit, for header lanes) is issued and freed when its beat
leaves towards the top. Every credit needs six free lanes, enough for its
own four lanes and a header and a timestamp lane.

The SRAM pair takes one write a cycle while it gives one read. At full
output rate the input brings more lanes than that, one extra lane for each
segment, and free space alone would not hold it back because the FIFO does
not fill while the output keeps up. Credits are therefore also paced by a
lane bucket that refills by four lanes a cycle, the output rate, and holds
at most nine. A credit takes its four lanes from the bucket, and a
segment's first credit also takes its header lanes. With 512 B segments
the merge skips one credit cycle about every four segments, and the output
still sends a beat every cycle. Writes into staging always go ahead, one
or two beats a cycle, and pack's two beat registers serve as the
write-side stage.

The credit loop needs about a dozen beats of staging at full rate. The rest
lets the output run on while the merge waits for an announcement or a slice
for its refill, and absorbs ``dma_tready`` stalls without stopping lines
already credited.

Stream output
~~~~~~~~~~~~~

``stream_out`` sends one beat a cycle towards the top's ``dma_`` stage while
its registered copy of that stage's may-send flag is high. It sets ``tkeep``
and ``tlast`` on the last beat of a pass, which it sends once the merge has
found the pass complete (or the abort sequence has ended it) and every
lane of the pass has been packed.

Top
---

================= ============================================================
unit              job
================= ============================================================
``reg_block``     the AXI4-Lite registers on ``cfg_clk``, the interrupt and
                  the start and abort commands
``readout_ctrl``  pass control on ``core_clk``: start, abort, end of pass,
                  status and the counters
port stages       one stage next to each port's pins: AR and R for each
                  memory port, ``dma_`` for the stream, and the register port
spine stages      one register stage each way between the partitions, in
                  the channel between the rows
reset pipes       two pipe flops for each reset and the top's stage of the
                  registered reset tree
================= ============================================================

Register block
~~~~~~~~~~~~~~

``reg_block`` takes one write and one read at a time. A write is performed
on the ``cfg_clk`` edge after both its address and data have been taken.
A write of ``CONTROL`` with ``start`` or ``abort`` set updates the
configuration fields and launches a one-cycle command pulse to
``readout_ctrl`` on the same edge, so the fields written with ``start``
apply to the pass it starts. The read data register keeps a flop for every
bit, reserved bits included. ``reg_irq`` comes from a flop.

``reg_block`` reads the counters and the ``STATUS`` bits from
``readout_ctrl`` over the timed synchronous path. The ``STATUS`` bits are
pass state on ``core_clk``, like the counters, and ``readout_ctrl`` clears
them when it takes a start. The done and read-error events are held for two
``core_clk`` cycles, so that one ``cfg_clk`` edge samples each, and set
``IRQ_STATUS``, which is a register of ``reg_block``.

A counter read returns the count of one ``core_clk`` edge, and nothing is
latched by a read. Each 32-bit counter is split into two 16-bit halves, and
the high half steps on the same edge on which the low half wraps, so a read
never mixes halves from either side of a carry, even while a pass runs. The
48-bit byte count is split after bit 16, and its carry reaches bit 17 one
``core_clk`` cycle after the low part wraps. A read in that cycle finds the
count 2^17 low. ``PASS_BYTES_LO`` and ``PASS_BYTES_HI`` are read separately,
and a read of one does not hold the other. Both words are exact and stable
once ``busy`` is low, and software should read the byte count then.

Pass control
~~~~~~~~~~~~

Start (ignored while busy) copies the configuration, clears the windows,
FIFOs, counters, heads and the last released timestamp, and starts the
participating slices. In a single-channel pass the other slices stay idle.
All counters, the pass counts included, sit on ``core_clk`` in
``readout_ctrl``, because drops and segments can come in consecutive cycles.

When the pass ends (see Links between the top and the partitions),
``last_error`` takes the error of the last segment sent. Abort is described
under Special cases.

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
four slices' ``line_valid`` and ``line_error`` with an OR after that
stage. An idle slice drives zero line data, so ``line_data`` of slices 0
and 1, and of slices 2 and 3, is ORed ahead of the stage into one register
for each pair, and the two pairs are ORed after it. Each pair's register
then sits between its two slices, and only 256 bits from each side run
along the channel to the formatter. Pass control (``ctl_*``) and status (``sts_*``) pass
through registers in the top as well. The pass ends, ``busy`` falls and
``done`` is set when the ``tlast`` beat is accepted at the ``dma_`` port.

Port stages
~~~~~~~~~~~

Each memory port has an AR stage of four entries and an R port flop, the
stream has the ``dma_`` stage of eight entries, and the register port has a
stage for each AXI4-Lite channel. The top turns ``rresp`` into the slice's
one-bit ``mem_rerror`` and widens the slice's 5-bit ``mem_arlen`` to the
port's 8 bits. The handshake flops of these stages are the first to see a
reset (see Resets).

Throughput and latency
----------------------

The output needs 32 B a cycle (30 GB/s). Each controller gives 16 B a
cycle, so the four channels together can give twice the output, and in a
merged pass each slice supplies a quarter of the output on average.

A slice streams a segment at 32 B a cycle from its return buffer,
one line per cycle. That drain uses both return-buffer SRAMs every cycle,
so the slice cannot write during that segment and refills during the
other three slices' segments instead. Take segments of equal size *S* sent
round-robin over the four channels. Each segment occupies (*S* + 8) / 32
cycles of the stream, header lane included. The refill window of a slice is
then 3 (*S* + 8) / 32 cycles, while its next segment takes *S* / 16 cycles
of its channel. For 512 B that is 48.75 cycles against 32, and for 8 KB
768.75 against 512, so the channel needs two thirds of its rate and the
rest covers refresh and row changes. A segment must fit in the 8 KB return
buffer before its turn begins, because its drain blocks all writes, and
that sets the upper end of the range.

Three costs that come with every segment set the lower end at 512 B:

- The merge needs about six cycles after a take to see the taken slice's
  next announcement (see Picking ahead), and a segment must last longer
  than that on the stream. At 512 B it lasts 16 credits.
- A 512 B read is 32 beats within one row, so the row activation and the
  controller's command costs stay hidden behind the data. Small reads
  spread the same bytes over many rows.
- The header adds 8 B to every segment, 1.6% of the stream at 512 B and
  11% at 64 B.

The header lane is an output beat like any other. For a segment of *S*
bytes the stream carries *S*/8 + 1 lanes, while the credits bring *S*/32
lines of four lanes. With credits one a cycle, the input would run one
lane per segment ahead of the output. The header lanes are charged against
staging space, and the lane bucket under Staging makes the merge skip
one credit cycle in every 65 lanes at 512 B. The output runs at one beat a
cycle, of which segment data is 32 x 512 / 520 = 31.5 B.

The figure holds when each round of four segments (one per channel, in
stream order) has one size, even if the size changes from round to round.
With sizes drawn independently for every segment, a slice can meet an 8 KB
segment right after its previous 8 KB segment with only three 512 B segments
in between. It then has 49 cycles to refill 8 KB and the stream waits. The
workload run therefore uses rounds of one size.

Beyond 8 KB, a segment's first 8 KB comes from the buffer at one line a
cycle, and each later line costs one write cycle and one drain cycle, which
is the channel's 16 B a cycle. A segment of *S* bytes then takes
256 + 2 (*S*/32 - 256) = *S*/16 - 256 cycles for *S*/32 + 0.25 beats:

========= ============ ============ ============
segment   beats        cycles       utilization
========= ============ ============ ============
8 KB      256.25       256          100%
16 KB     512.25       768          66.7%
32 KB     1,024.25     1,792        57.2%
64 KB     2,048.25     3,840        53.3%
========= ============ ============ ============

These are bounds. Each segment takes about one read latency more.

A slice gets credits in consecutive cycles only in a merged pass, and only
once every remaining line of its segment is written. Otherwise its credits
come a cycle apart, which leaves a write cycle free between two drains.
Without that gap a run of drains blocks the slice's writes, the read-data
skid fills and ``rready`` falls, and when the run ends the skid empties
before new beats arrive, so SRAM cycles are lost that the single-channel
pass and the tail of a large segment cannot spare.

The single-port SRAMs set this bound as much as the channel does. A line
written during the segment's turn costs a write cycle as well as its drain
cycle, so a faster channel would not help. No ordering scheme avoids this
with the stated memories, so we state the bound, about 53% for a run of 64
KB segments, and the bench measures both ranges. A single-channel pass has
no other slices to overlap with, so it runs near 50% for any size.

A return-buffer head beat reaches the ``dma_tdata`` port flop in at most 11
cycles. The table counts edges from the return-buffer SRAM read, with the
staging FIFO empty and ``dma_tready`` high. The first three rows show the
credit that asked for the line, so that the line reaches the formatter's
input flop ``CREDIT_LATENCY`` edges after its credit.

====== ======================================================================
edge   register that the beat reaches
====== ======================================================================
-3     the credit leaves the formatter's output flop
-2     the credit passes the spine stage
-1     the credit is captured in the slice's input flop
0      return-buffer SRAM read (drain read in the cycle after capture)
1      slice output flop (``line_valid``)
2      spine stage in the channel (line data ORed in pairs ahead of it),
       then the OR of the two pairs
3      formatter input flop
4      merge stage (segment and line tagged)
5      header and lane shift
6      staging SRAM write
7      staging SRAM read
8      formatter output flop
9      top port flop at ``dma_``
====== ======================================================================

That leaves two cycles in reserve. A second spine stage would change
``CREDIT_LATENCY``, so the reserve is meant for splitting the merge or the
header stage if either misses timing.

Special cases
-------------

Abort
~~~~~

Abort (ignored while idle) ends the pass on a segment boundary and leaves no
state behind for the next pass. It runs in this order:

1. The sort windows stop releasing, and ``desc_fetch`` issues no further
   descriptor read. A burst in flight is still received and discarded.
2. The formatter takes no further segment. Each segment that it had taken
   before the abort is sent in full, with its header.
3. Each planner finishes the segments that the formatter has taken and
   plans nothing else. Every read that has been planned is still issued,
   because its lines are already reserved.
4. ``readout_ctrl`` waits until every slice is quiet, that is, every issued
   read has returned its last beat, and until the formatter has received
   the lines of its taken segments.
5. ``ctl_flush`` then discards the windows, the descriptor FIFOs, the
   announcements, the line tokens and the buffered lines, and the
   formatter ends the stream with the ``tlast`` beat.

The pass ends when that beat is accepted: ``busy`` falls and ``done`` and
``aborted`` are set. ``aborted`` is set whenever an abort was taken during
the pass, even when the stream was already complete. The stream is then a
prefix of the stream that the whole pass would have sent, ending on a
segment boundary. An abort before any segment was taken sends one beat
with ``tkeep`` zero and ``tlast``. The pass counts cover the segments sent,
and ``last_error`` is that of the last segment sent. The drop, malformed,
error and bypass counters hold what was counted until the slices stopped,
and none is larger than its value for the whole pass.

Only taken segments are finished, to avoid a deadlock. A slice whose
segments are not on the stream gets no credits, so a planner there that
had to finish a 64 KB segment with a full return buffer would wait for
ever.

Dropped descriptors
~~~~~~~~~~~~~~~~~~~

The drop rule is the sort window's model above. A dropped descriptor is
not read. Each drop pulses the slice's ``drop`` for one cycle, and
``readout_ctrl`` counts the pulses per channel on ``core_clk``, so drops in
consecutive cycles are all counted. The model is equivalent to a simpler
statement: a descriptor is dropped when at least ``SORT_DEPTH`` of the
descriptors kept before it in the index have a larger timestamp. In the
example above, the late descriptor with timestamp 100 has 16 such
predecessors (101 to 116).

Malformed descriptors
~~~~~~~~~~~~~~~~~~~~~

The malformed rule is given under Descriptor. The check protects the read
arithmetic: a zero length would give an ``arlen`` that wraps to 255, a
length that is not a multiple of 8 would shift every later lane, and an
address off a line would break the line count. A malformed descriptor is
counted in ``MALFORMED_COUNT`` of the slice's channel, whatever its channel
field says, and does not enter the window, pulse ``drop`` or change the
last released timestamp. A pass in which every descriptor is malformed
sends no segment and ends with one beat with ``tkeep`` zero and ``tlast``.

Read errors
~~~~~~~~~~~

A beat whose ``rresp`` is not OKAY marks the line that it belongs to. Its
data is written and sent as usual. A segment is in error when any of its
lines is marked, including the unused end of its last line. Since a line
belongs to one segment, an error in a coalesced read marks only the
segment whose line it hit.

The header of a segment goes into staging with the segment's first line,
and for a long segment it may be on the stream thousands of cycles before
the last line returns. The header therefore carries the error of the
previous segment in the stream (``prev_error``), which may come from
another channel. The error of the last segment of a pass goes into
``STATUS.last_error``. For example, if segments A (channel 2), B (channel
0) and C (channel 2) are sent in that order and a beat of A's third line
returns SLVERR, B's header has ``prev_error`` set and C's has not.

``ERROR_COUNT_n`` counts beats, not segments: every beat of channel *n*
with an error response, on data or descriptor reads, counts once,
including beats of reads whose segment is later discarded by an abort.
Each such beat sets ``STATUS.error`` and ``IRQ_STATUS.error``. A descriptor
beat with an error is also dropped and counted as malformed.

Resets
------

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

Timeline
~~~~~~~~

Edge 1 is the first edge of the domain's clock that samples its reset low,
and *L* is the reset's length in cycles of that clock, so the pin is
sampled high again from edge *L* + 1.

================================================= ============== ==============
flops                                             core edges     cfg edges
================================================= ============== ==============
port-stage handshake flops (the pin itself)       1 to *L*       1 to *L*
logic in the top (after the top's tree stage)     4 to *L* + 3   4 to *L* + 3
logic in the partitions                           5 to *L* + 4
earliest edge at which a port transfer completes  *L* + 7        *L* + 5
================================================= ============== ==============

A transfer that completes on edge 1 itself is lost, since the ready output
was still high from before. On the core ports the controllers and the DMA
lose it too, because they take the same reset. On the register port the
master must be idle or be reset along with the block.

The logic behind the register port includes the counters and
``readout_ctrl``. The register port therefore also holds its ready outputs
low while the core logic is in reset, until it has been released, and an
access that waits there completes normally afterwards. Under a core reset
alone, the register port takes no transfer after the first ``cfg_clk`` edge
that samples ``core_rst_n`` low, and takes its first again on the first
``cfg_clk`` edge at or after core edge *L* + 7.

Minimum lengths
~~~~~~~~~~~~~~~

The minimum length is the depth of the pipe and tree, plus the longest loop
or handshake that the reset must clear while both of its ends are held. For
``core_rst_n``, in ``core_clk`` cycles:

=========================================================== ======
part                                                        cycles
=========================================================== ======
pipe flops                                                  2
tree stages in the top and in the partitions                2
credit loop, from a credit to its line at the formatter
(``CREDIT_LATENCY``) and two more edges until it is counted 8
one ``cfg_clk`` cycle for the register port to see the
core reset                                                  2
sum                                                         14
=========================================================== ======

We round 14 up to 16, which is eight ``cfg_clk`` cycles, so that one pulse
of that length can drive both resets. For ``cfg_rst_n``, in ``cfg_clk``
cycles:

=========================================================== ======
part                                                        cycles
=========================================================== ======
pipe flops                                                  2
tree stage in the top                                       1
a register write with address and data in separate cycles,
the write itself and its response                           4
one cycle for a start or abort pulse already launched to
``core_clk`` to be taken or cleared                         1
sum                                                         8
=========================================================== ======

Each reset alone and both together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone ends the pass without ``tlast`` and clears the counters,
the pass counts and the ``STATUS`` bits, which are pass state on
``core_clk``. The registers of ``reg_block`` keep their values,
``IRQ_STATUS`` included, and ``IRQ_STATUS.done`` is not set. A start or
abort that reaches ``readout_ctrl`` while it is in reset has no effect. An
event held for the register block is recorded when a ``cfg_clk`` edge
samples it at or before core edge 4, and is lost otherwise.

A cfg reset alone clears every register of ``reg_block``, ``IRQ_STATUS``
included, and with it ``reg_irq``. A running pass goes on with the
configuration it copied, and the counters and ``STATUS`` bits are not
touched. A done or error event that reaches the register block while its
logic is in reset is lost, so a pass that ends during a cfg reset leaves
``IRQ_STATUS.done`` clear and ``busy`` low. A start or abort pulse launched
before the register logic entered reset (cfg edge 3 at the latest) still
reaches ``readout_ctrl``, and a start copies the configuration that the
register held before the reset.

Both resets together clear everything. If they start on the same edge at
their minimum lengths, they end together, and the core ports and the
register port accept their first transfers once both domains are released.
After any of these resets every control output is known, whatever the
state before it.

Floorplan and clocking
----------------------

The outlines below are first estimates from the planned cell counts. The
first placed count sets ``SORT_DEPTH`` (12 to 20), and the outlines are then
sized again for that depth.

Utilization here is standard cells, taps and SRAMs over the core area, as
the placer and the sign-off command count it. Spares count in it.

=============== ========= ============= =========== ============= ==============
level           cells     cell area     SRAM area   core at start first outline
=============== ========= ============= =========== ============= ==============
``bank_slice``  22,000    3,400 um2     4,212 um2   14,640 um2    about 85 x
                                                    at 52%        176 um
``formatter``   19,000    2,700 um2     3,112 um2   10,760 um2    about 211 x
                                                    at 54%        51 um
``readout_top`` 12,000    2,100 um2                               die about 386
                                                                  x 257 um
=============== ========= ============= =========== ============= ==============

The cell areas include about two delay cells on each SRAM input, because
the SRAM views ask for 50 ps of hold at every corner (2,184 inputs in all).
The SRAM timing views are abstract and have a single corner, so every
SRAM figure here, hold included, is an estimate. The 119,000 cells held as
the target are placed cells without taps, fill and decap, summed over the
six partition instances and the top.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``61f0b50``. Any later change to it needs a
reason from a report, a review or a failing test, named in its commit.

The outlines are sized from the starting utilization: the netlist as it
enters global placement (synthesized cells with the scan flops swapped
in, clock gates, spare groups, taps and ties) plus the SRAMs, over the
core area, before any repair, clock tree or hold cell. The layout report
measures it on that database and holds the slice to 51 to 53% and the
formatter to 53 to 55%. The SRAM stacks fix both partitions' heights, so
the utilization sets their widths: the core is the area entering
placement over the target and the core height (174.42 um in the slice,
48.87 um in the formatter), and the die adds 0.54 um on each side, on
the 0.054 um site grid. Run 12 measured the following, and the release
runs (run 14 on a clean checkout of commit ``21bf23c``, and run 15,
release 1.0, on a clean checkout of ``dd45f17``, each ``make signoff``)
measured the same on the same layouts.

=============== ============ =========== ========== ========== ==============
level           cells, ties  taps        SRAMs      at start   outline
                and spares
=============== ============ =========== ========== ========== ==============
``bank_slice``  3,935 um2    57 um2      4,213 um2  51.86%     91.8 x 176.6
                                                               um
``formatter``   1,952 um2    40 um2      3,112 um2  54.03%     194.4 x 51.0
                                                               um
``readout_top``                                                412.0 x 266.8
                                                               um
=============== ============ =========== ========== ========== ==============

Four slices of 91.8 um with channels of 11.976 um and margins of about
4.4 um make the die 412.0 um wide. Its height stays at the 266.8 um that
the rows, the formatter, the channel and the port bands need, which gives
1.54:1. The die areas are 16,210 um2, 9,920 um2 and 109,911 um2 against
the specification's windows of 15,500 to 16,800, 9,400 to 10,400 and
104,000 to 116,000 um2. Routed, the slice and the formatter stand at
53.7% and 56.6% (runs 12 and 14).

Partitions and SRAMs
~~~~~~~~~~~~~~~~~~~~

The four slices stand in a row along the south edge, 0 to 3 west to east,
each under its controller's pins, with channels of at most 12 um between
them: the slices' pitch is 12 um over their width, taken down to the M5
track pitch, so that their pins stay on the top's tracks (11.976 um in the
present layout). Across the die that is about 4 x 91.8 + 3 x 12 = 403 um,
leaving about 4 um at each side. The channels between the slices carry wires only, with no rows.
The formatter spans the north row above slices 1 and 2, centred on the die.
The die is 412 x 267 um (1.54:1): 176 um of slice, a channel of 12 um for
the spine, 51 um of formatter, a band of 12 um along the south edge for
the memory port stages and one of 14 um along the north edge for the
``dma_`` stage, whose FIFO holds eight beats of 289 bits.

In a slice the descriptor SRAM (16.72 x 84 um) and one return-buffer SRAM
stand stacked on the west edge, and the other return-buffer SRAM stands on
the east edge across from the first. All are unrotated with pins facing
inward, so the M5 straps cross their M4 supply stripes. A band of about
5 um along each pin edge is kept for the SRAM input hold cells. The sort
window and scheduler fill the south half, and the return-buffer logic sits
between the two return-buffer SRAMs at the north end, close to the stream
pins.

The formatter's two staging SRAMs (33.25 x 46.8 um) stand unrotated at its
north edge, by the ``dma_`` pins, facing each other across the staging
logic. The macro LEFs put every signal pin on M4 along one edge, and the
staging SRAM is 46.8 um tall, so the formatter must be at least 51 um tall.
Turning the SRAMs would make their stripes parallel to the M5 straps and put
521 pins on a horizontal edge.

Pins and channels
~~~~~~~~~~~~~~~~~

Memory ports are on the south edge, controllers 0 to 3 west to east. The
stream and register ports are on the north edge, ``dma_`` in the middle and
``reg_`` to the west, with the clocks and resets between them. Scan ports
are on the west and east edges.

The slices' memory pins face south, and their stream, credit and clock pins
face north. The formatter takes each slice's stream on its south edge as
close above that slice as its width allows, so slices 0 and 3 enter near
its corners. The register block fills the north-west region, next to the
``reg_`` pins. Port stages run along the south and north edges, and the
spine stages sit in the channel between the rows. Every channel is at most
12 um wide.

Layers and power
~~~~~~~~~~~~~~~~

Partitions route M1 to M6. The top routes M1 to M7 and crosses the
partitions on M7 only. M8 and M9 carry power alone. Partition grids are M1
and M2 rails with M5 and M6 straps, the M5 straps crossing the SRAMs to
reach their M4 pins, and the M6 straps are the partitions' power pins. The
top has M7, M8 and M9 straps over the whole die, fed from bumps at a 40 um
pitch for each rail. Each rail has an M7 strap every 10.8 um, an M8 strap
every 10 um and an M9 strap every 20 um; with M8 and M9 straps 40 um apart,
the static drop in the middle of the formatter was 4.7%. The formatter is
centred on a pair of M7 straps, and a column of bumps of each rail runs
over its middle (the bump map is in the integration notes, Hand-off views), because the
drop analysis places a partition's whole current in the middle of its
supply pins.

The 3% static drop allowed on each rail is shared out because the levels'
drops add: 2% for the top and 1% for each partition. The SRAMs are counted
at 3.5 mW for each 256x128 and 3.0 mW for each 64x256, 48 mW for all
fourteen.

Clocks
~~~~~~

The clock ports enter on the north edge. The top's trunk runs over the
formatter on M7 to the channel between the rows, then east and west to the
partitions' clock pins, which face that channel. At SS the trunk takes at
most 250 ps and each partition's tree at most 300 ps. The sum, 550 ps,
stays 45 ps under the 595 ps cap on insertion delay. The ``cfg_clk`` tree,
whose cap is 714 ps, and the top's flops are balanced to the
partitions' mean arrival, and skew stays within 100 ps across all levels.
The controllers and the DMA are balanced to the same root, so the port
budgets count from that mean arrival.

The trunk is three BUFx12 stages: one under the clock pins, one in the
channel midway between the slices' clock pins, and one branch buffer for
slices 0 and 1 and one for slices 2 and 3. The formatter's pin hangs on
the channel buffer. The top's own registers stay on the port's net, and the
tree builder builds their tree from the port, counting the trunk and each
partition's own tree (the clock tree path in its timing view) as the
insertion delay behind the trunk's first buffer. After the tree, each
partition pin gets buffers until its pin arrival plus its own tree meets
the mean arrival at the top's registers, and ``cfg_clk`` gets buffers at
its port until its registers' mean meets it too. These arrivals are read on
placement estimates, which put the top's registers later than their routed
wires do. On the global routes, therefore, every leaf of the top's
registers (on either clock) that arrives more than 15 ps before the mean
of the partitions' flops gets buffers ahead of its driver until it is
within 15 ps.

Scan and spares
~~~~~~~~~~~~~~~

There are 16 scan chains: three in each slice, two in the formatter, and
two in the top (one on each clock). They are stitched by location after
the first global placement. In ``shift`` mode both clock ports carry a
10 ns scan clock and ``scan_en`` is high.

Every scan port is registered in the top next to its pin, like the other
ports, so each partition chain (0 to 11 in the slices, three each in
channel order, and 12 and 13 in the formatter) gains one flop at each end.
The top's own chains, 14 on ``core_clk`` and 15 on ``cfg_clk``, begin and
end in such a pair of flops, and the top's other flops of that clock are
stitched between the two.

Spare groups of scan flops, NAND, NOR, AOI, OAI, XOR, inverters and
buffers, with tied inputs, make up at least 2% of each level's cell area,
with one group within 30 um of every point of that level's cell area. Spare
flops hang on the nearest clock leaf and sit in a scan chain. Larger groups
sit beside the scheduler's pick logic and beside the interrupt logic, for
the B1 stepping.

Verification
------------

The self-checking testbench of ``readout_top`` compares the stream beat by
beat, and the registers, against the reference model. Each run is chosen
with ``+test=NAME``.

================ =============================================================
run              what it covers
================ =============================================================
workload         Merged passes of 512 B to 8 KB segments in rounds of one
                 size over the four channels, with ``dma_tready`` high. It
                 prints ``FIGURE stream_utilization_pct`` (accepted beats over
                 cycles in the steady window) and fails under 99. A second
                 phase sends 64 B segments at full rate, and a third a block
                 of segments from each channel in turn, which must keep at
                 least 98% of its cycles busy once every line is buffered
                 ahead.
large            Merged passes of 64 KB segments. The same figure is printed
                 and expected near 53. A later pass mixes segments of 16 KB
                 and more with short ones, so that every entry of each
                 slice's announcement queue carries a long length.
single           Single-channel passes on each channel, with the figure near
                 50, and a pass of one 112 B segment, whose 16 lanes leave
                 the ``tlast`` beat empty.
drops            Runs of descriptors displaced beyond the window, several in
                 consecutive cycles, with ``DROP_COUNT`` compared exactly. A
                 last pass discards every descriptor, some with an error
                 response, and leaves the malformed counter one below 2^16
                 in one slice, at exactly 2^16 in another and past it in
                 the other two. ``ERROR_COUNT_2`` is read over and over
                 while it crosses 2^16, and each read must lie between the
                 read before it and the error beats returned so far.
malformed        Each kind of malformed descriptor among good ones, and a pass
                 in which every descriptor is malformed.
errors           Error responses on data beats (single lines, coalesced reads,
                 the last segment of a pass) and on descriptor beats, and
                 passes that move one error line over every ring line of
                 every slice.
backpressure     Random ``arready``, gaps in ``rvalid``, reads returned out of
                 order and ``dma_tready`` stalls of 1 to 300 cycles. Later
                 passes hold each slice's descriptor read at the pins until
                 its scheduler holds 16 reads, then check every issue of the
                 drain against the pick rule. Others send many short reads
                 over a few rows behind a slow address port, with index
                 bases just below a carry into high address bits, let full
                 queues go slowly while reads return fast, and land segments
                 on the page of the last read of a fill. Three wrong issue
                 orders are fed to a checker of their own and must be
                 caught. Another pass holds channel 0's address port
                 closed, so that each other slice must read every line of
                 the nine segments that its announcement register and
                 queue hold, and none of the tenth. The last passes fill
                 the queues and then let each port take one read at a
                 time. In one, two row hits wait in slots 0 and 14 at the
                 same pick. In the others, the pick of slot 10 or 11 meets
                 the insertion of a read whose bank's open row that pick
                 closes, with the tenth issue let through 0 to 5 cycles
                 after the return before it, one delay a pass.
abort            Abort in mid-segment, between segments (with the address
                 ports closed once two segments are out), while idle, and
                 while a slice off the stream plans a 64 KB segment, each
                 followed by a pass that must match the model.
core_reset       ``core_rst_n`` for 16 cycles in mid-traffic and in each cycle
                 of a start crossing, then a register access in the first
                 cycle after.
cfg_reset        ``cfg_rst_n`` for 8 cycles during a pass and in each cycle of
                 a start crossing, then a register access in the first cycle
                 after.
both_resets      Both resets at their minimum lengths from a random start
                 state, then a full pass.
timestamps       Deltas just under, at and above 2^32, equal timestamps
                 within and across channels, and heads of every channel pair
                 that differ only in their upper 32 bits.
================ =============================================================

Model checks
~~~~~~~~~~~~

The ordering rules were model-checked in Murphi before their RTL was
written (``make model``, outside CI). One model steps one slice's read
messages: the planner reserving lines in ring order and IDs in turn, a
scheduler that may issue any queued read, a controller that returns reads
in any order with each read's beats back to back, and the return buffer
pairing beats by ID and beat count and draining in order. With three IDs
and six lines it checks that no line is written twice before its drain,
that no ID is reused while outstanding, that every drained line holds the
data its reservation expects, and that the buffer can always empty. It
leaves out error responses, ``rready`` and more than one descriptor read.

The other model steps two slices, the spine and the formatter one edge at
a time with every register of the contracts above, at the full credit
latency of 6 and a staging space of nine lanes, with at most three
segments a pass. It checks that every arriving line lands in its own
segment, that staging never overflows or leaks, that segments leave in
timestamp order with the lower channel first, and that no state is stuck.
It leaves out liveness (the checker did not finish it in six minutes),
which the deadlock check stands in for because every step of a pass uses
up one of a bounded number of events.

The credit model showed that a first credit checked against four free
lanes alone can overflow staging when its header and timestamp lanes are
charged, which is why a credit now needs six free lanes (Merge and
credits). It also showed that staging must hold at least nine lanes, far
below the 512 it has. Writing the models settled three rules that are now
part of this specification: a short last line is charged only the lanes it
brings, lanes that ``tkeep`` leaves out are zero, and the announcement tag
toggles at the edge at which the slice's outputs first show the state after
a take. The counterexamples of the seeded faults are listed with their
directed tests in the models' own notes, and the testbench covers each one
(ordering in every run, staging overflow in workload and backpressure,
ties in timestamps).

B1 stepping
-----------

A0 is the frozen design: its RTL is the one at commit ``61f0b50``, and
``make`` rebuilds it from ``rtl/`` as it stands. B1 is the metal-only
stepping of A0. It adds two functions, a limit on how often a row hit may
pass the oldest read in each bank slice, and a sticky drop status bit with
its interrupt enable in the top. It also keeps the ``STATUS`` bits of the
pass in ``readout_ctrl`` on ``core_clk``, as the register block section
gives them, where A0 kept them in ``reg_block`` on ``cfg_clk`` (an erratum
of A0, integration notes), and it times ``scan_en`` to every scan-enable
pin within its budget. All of it is wired on the A0 layout from existing
cells and spare cells alone, so no port of a partition or of the top
changes. The RTL of B1 is A0's with the patch ``eco/b1/rtl.patch``,
and the reference model and the testbench are patched the same way (see
Verification of B1 below).

Pass limit
~~~~~~~~~~

A pass is a pick of a row hit while an older read waits in the queue,
which is the bypass event of A0 (it pulses ``bypass`` and is counted in
``BYPASS_COUNT_n``). In B1 a row hit may pass the oldest read at most
eight times running. After the eighth pass in a row, the next pick takes
the oldest read, whatever row hits wait beside it. The oldest read can
only leave the queue by being picked, so the run always counts passes
over one read. The rule at the memory port follows from it: between two
issues of the oldest waiting read, at most eight other data reads of the
channel are issued.

================================================ ============================
event                                            pass count
================================================ ============================
a pick that passes the oldest read               counts one up
a pick of the oldest read (forced or not)        cleared
start of a pass, and the flush that ends an      cleared
abort
``core_rst_n``                                   cleared
``strict_age`` set for the pass                  stays zero, since every pick
                                                 takes the oldest
================================================ ============================

An abort does not clear the count by itself. The reads that were planned
before it are still issued (Special cases, Abort), and they are issued
under the same rule, so the count goes on until the flush.

The pick stays one cycle of registered bits. The count is kept in four
flops from the registered bypass event and a registered copy of the pick
strobe, which together describe the pick of the cycle before. The limit
is found from the count with that last pick already added to it, and is
ORed with the ``strict_age`` flop into the force-oldest select. Picks in
consecutive cycles therefore see the limit in time. The change takes five
flops and the gates of a small counter beside the pick logic, where the
larger spare group of the slice stands.

For example, take a queue whose oldest read is a row miss in bank 2 with
twelve row hits in banks 10 and 11 behind it. A0 issues the twelve hits
first. B1 issues eight of them, then the read in bank 2, then the other
four.

Drop status
~~~~~~~~~~~

``IRQ_STATUS[2]`` (drop) is set by a window drop in any slice, and
``IRQ_ENABLE[2]`` lets it raise ``reg_irq`` together with the done and
error bits. Both reset to zero. In A0 both bits read zero and ignore
writes, so software written for B1 runs on A0 without the interrupt.

Each slice's ``drop`` pulse already reaches ``readout_ctrl``, which
registers it beside the drop counters (the counter step flops). B1 holds
the OR of the four pulses for two ``core_clk`` cycles in one flop, from
the spine's drop flops and the step flops, as A0 does for the done and
error events, so that exactly one ``cfg_clk`` edge samples each drop.
``reg_block`` ORs it into the status bit. The bit is cleared by writing a
one to it, and a drop sampled on the edge that performs such a write
wins, so the bit stays set.

===================================== ======================================
case                                  outcome
===================================== ======================================
drop with ``IRQ_ENABLE[2]`` clear     the bit is set, ``reg_irq`` does not
                                      rise for it
enable written while the bit is set   ``reg_irq`` rises one ``cfg_clk``
                                      cycle after the write is performed
write of one to the bit on the edge   the bit stays set
that samples a drop
write of one after the last drop      the bit is cleared
start of a pass                       the bit keeps its value
``cfg_rst_n``                         the bit and its enable are cleared,
                                      and a drop that reaches the register
                                      block during the reset is lost
``core_rst_n`` alone                  the bit keeps its value. A drop held
                                      for the register block follows the
                                      rule for held events (Resets, Each
                                      reset alone and both together), and a
                                      pass cut before its drop sets nothing
===================================== ======================================

STATUS bits
~~~~~~~~~~~

``readout_ctrl`` already keeps ``end_aborted`` and ``end_last_error``, which
a pass's end loads, and A0 carries them to copies on ``cfg_clk`` beside the
read mux. In B1 the start that ``readout_ctrl`` takes clears both, a new
flop ``pass_error`` is set by a read error event and cleared the same
way, the core reset clears all three, and ``STATUS`` reads them directly
over the timed synchronous path. The copies stay in place, unread. A
start is taken only with the pass idle, and a pass ends only while it
runs, so a start never meets a pass's end on one edge.

The clear comes from ``reg_block``'s start pulse, the flop that has seen
it and the pass state, as ``readout_ctrl`` forms ``start_take``. A0's gate
for ``start_take`` is weak and drives much of the pass state, so the spare
gates form it again. ``pass_error`` takes a spare flop on ``core_clk``
beside the read error flops, which lie some 60 um west of the pass state
and next to the read mux.

Scan enable
~~~~~~~~~~~

The ``shift`` constraints time ``scan_en`` to every scan-enable and test
enable pin. In A0 the pins on each partition's ``scan_en`` port net have
no buffer between them and the port, and those and the top's scan input
stage flops take ``scan_en`` too early for hold. B1's ECO puts each such
pin behind a chain of spare buffers, one buffer for every 10 ps that its
hold slack falls short of 15 ps, so that no scan-enable pin hangs on a
port net. The formatter, whose logic B1 leaves as it is, has a B1 layout
for this alone, which B1's and C0's tops take.

Verification of B1
~~~~~~~~~~~~~~~~~~

The patches in ``eco/b1`` extend the reference model with the pick rule
of a draining queue and the drop status, and the testbench with the pass
limit in the order checks of every memory port and in the queue drain.
``make -f Makefile -f eco/b1.mk b1`` copies ``rtl/``, ``model/``, ``tb/``
and ``tests/cases/`` into ``build/b1``, applies the patches, writes the
new case files and B1's design files there, and stops when a patch does
not apply cleanly. Three runs are new:

============ ================================================================
run          what it covers
============ ================================================================
starvation   In every slice a filled queue holds a row miss behind twelve
             row hits. It drains at full rate, one read at a time, and with
             ``strict_age``. The miss must be passed exactly eight times
             running in the first two passes, and never in the third. A
             rehearsed order with nine passes in a row must be reported.
drop_status  A pass with one drop, with the enable clear and set, a write
             of one to the bit swept one ``cfg_clk`` cycle at a time across
             the edge that sets it, a register reset across the drop, a
             core reset with the bit set, and one that cuts a pass before
             its drop.
status_bits  Passes that end with error beats, once normally and once
             after an abort, with ``STATUS`` read while the ``tlast`` beat
             waits and after it: a core reset alone must clear the bits
             and the counters, a cfg reset alone, in the pass or after it,
             must keep them, and a start performed one to three
             ``core_clk`` edges after the ``tlast`` acceptance must be
             taken and clear them, while one performed on that edge or
             earlier must be ignored. A ``STATUS`` read aimed at each edge
             around an error beat must find ``error`` set from the third
             edge after its handshake on.
============ ================================================================

The bench may hold twelve runs, so B1's design files keep A0's list:
``backpressure`` ends with the starvation passes, ``drops`` with the drop
status checks and ``errors`` with the ``STATUS`` checks. ``make -f Makefile
-f eco/b1.mk b1-new-runs`` runs all three on B1's RTL, where they must
pass, and on A0's, where they must fail.

C0 revision
-----------

C0 is the next full-layer revision of the bank slice and the top. Its RTL
is B1's with one change, a clock gate in front of each 256x128 SRAM, and
its layouts are new at A0's outlines, ports and pins. A0 and B1 stay as
they are: ``make c0`` copies ``rtl/``, ``model/``, ``tb/`` and
``tests/cases/`` into ``build/c0``, applies B1's three patches and then
``eco/c0/rtl.patch``, and stops when a patch does not apply without fuzz.
It then writes B1's case files, runs the reference model's tests and
writes C0's design files there. The formatter's logic does not change,
and B1's formatter layout and views serve C0. The testbench, the
reference model and the case files are B1's.

Power
~~~~~

On the workload at the typical corner, A0's top with its partitions draws
127.9 mW (run 15): four slices at 24.7 mW, the formatter at 20.9 mW and
8.2 mW in the top's own cells. Of a slice's 24.7 mW, 10.5 mW is the fixed
SRAM power of Layers and power (3 x 3.5 mW), and 14.2 mW comes from the
cells and the SRAM views. The largest single part of the latter is the
SRAMs' clock pins. The 256x128 view charges 1.35 pJ on every clock edge,
whether the SRAM is enabled or not, which is 2 x 1.35 pJ x 937.5 MHz =
2.53 mW for each SRAM and 7.6 mW for the three of a slice. The flops take
3.5 mW, the clock buffers 1.5 mW, the logic 0.9 mW and the hold cells
0.2 mW.

The SRAMs are idle most of the time. On the workload the descriptor SRAM
is enabled in 0.5% of cycles and each return-buffer SRAM in 47%. With the
clock stopped on idle cycles the clock pins draw:

=================== ========= ============ ============ ==========
SRAM                enabled   A0           C0           saved
=================== ========= ============ ============ ==========
descriptor FIFO     0.5%      2.53 mW      0.01 mW      2.52 mW
return buffer, lo   47%       2.53 mW      1.19 mW      1.34 mW
return buffer, hi   47%       2.53 mW      1.19 mW      1.34 mW
slice                         7.6 mW       2.4 mW       5.2 mW
=================== ========= ============ ============ ==========

A slice then draws about 19.5 mW against its goal of 21.0 mW, and the top
with its partitions about 127.9 - 4 x 5.2 = 107 mW against 115 mW. The
gates themselves add a few microwatts each (their clock pin, their
internal power and the 25 fF they drive while enabled). All of these
figures rest on the SRAM's typical-only view, so they are estimates.
Sign-off's power check on C0's own layout and activity read 19.545 mW for
a slice, with 2.390 mW in the SRAM clock pins (run 16, ``make
power-bank_slice_c0``).

The formatter's staging SRAMs are enabled in 93% of cycles, so gating them
would save about 0.4 mW and is not done.

SRAM clock gates
~~~~~~~~~~~~~~~~

``sram_256x128`` puts ``sram_clock_gate`` in front of the macro's clock pin.
The gate is enabled by the SRAM's own chip enable, and its test enable is
``scan_en``, as for every other gate. The chip enable still drives the
macro's ``ce_in``. ``desc_fetch`` gains a ``scan_en`` input for its SRAM,
and ``bank_slice`` already carries the port. No port of the slice or the
top changes.

The design reads an SRAM's output only in the cycle after an enabled
access: ``desc_valid`` is the registered FIFO read and ``drained_valid``
the registered drain. A clock that stops on idle cycles therefore changes
no output that the design uses. Note that the simulation model of the
SRAM drives X on its read data after an edge without chip enable, and A0's
bench passes on it, so a read of stale data would already have shown.

The gate drives one pin of 25 fF, and sign-off holds every clock pin to
60 ps of slew at the typical corner. The kit's ICGx2, which the other gates
use, is too weak for that load. We read the LVT Liberty's transition
tables at 25 fF and an input slew of 30 to 45 ps (the worse of the rising
and falling edge, which is the rising one):

========================== ========== ============ ============ =========
cell                       area       slew at TT   delay at TT  slew at SS
========================== ========== ============ ============ =========
``ICGx2_ASAP7_75t_L``      0.277 um2  96 ps        56 ps        148 ps
``ICGx3_ASAP7_75t_L``      0.292 um2  66 ps        45 ps        101 ps
``ICGx4_ASAP7_75t_L``      0.306 um2  51 ps        41 ps        78 ps
``ICGx5_ASAP7_75t_L``      0.321 um2  43 ps        39 ps        65 ps
``ICGx5p33DC_ASAP7_75t_L`` 0.700 um2  38 ps        29 ps        58 ps
========================== ========== ============ ============ =========

We use ``ICGx5_ASAP7_75t_L``. Its 43 ps leaves about 17 ps for the wire to
the SRAM's pin, which an ICGx4 (51 ps) would not, and the next cell that
is faster is more than twice its width. The gate must be placed beside its
SRAM before the clock tree is built, so that its delay is part of the
balance and no buffer is needed after it. Clock gates are on the flow's
don't-use list, so no repair can resize one later.

The gate's enable is the chip enable's own path, and it must arrive a
setup time before the gate's clock, which is about one gate delay (55 ps
at SS) earlier than the SRAM's pin. Synthesis of the C0 slice at SS, with
ideal clocks, gives these slacks at the gates' enables:

================================ ======================== ==========
gate                             path starts at           slack
================================ ======================== ==========
``u_desc_fetch.u_desc_ram``      ``r_id_q`` (beat check)  344.0 ps
``u_return_buffer.u_ram_lo``     ``credit_q`` (drain)     413.5 ps
``u_return_buffer.u_ram_hi``     ``credit_q`` (drain)     413.5 ps
================================ ======================== ==========

Less the gate's early clock, about 290 ps remain on the shortest, so the
enables stay combinational. An enable left with less than about 150 ps
would be computed a cycle earlier and registered, never relaxed by an
exception.

Scan chains
~~~~~~~~~~~

C0's placement stitches the chains by location, as A0's does. Once the
clock tree is built, the chains of the slice and the top's own two chains
are taken apart and stitched again by clock leaf: the flops of one leaf
stay together in location order, and the leaves follow one another in
location order along bands of 10 um, turning back at each end, so that
most hops stay under one leaf buffer and a hop between leaves is short.
Each chain keeps its ends, its clock and its length. The bands are as
tall as a typical leaf, whose flops span less than 10 um. The top carried
4,224 hold cells on scan inputs in A0, because a chain stitched before
the tree often crossed between leaves, and C0's goal of 24,500 placed
cells in the top rests on removing most of them. In the slice the hops
that change leaf fell from 4,777 to 386 and the hold cells on scan inputs
from 824 to 114 (run 16). The formatter keeps A0's chains. C0's chain
check reads the database after the tree, where the final chains stand.

Clock tree of the top
~~~~~~~~~~~~~~~~~~~~~

The top's leaves are lifted to the partitions' mean arrival with a
resolution of about 10 ps. Each leaf gets one cell, chosen from 18
buffers and delay cells (``BUFx2``, ``BUFx4`` and ``HB1xp67`` to
``HB4xp67`` in the three flavours, 14 to 89 ps at SS), where A0 added
buffers of about 25 ps one at a time. Every candidate is tried on the
leaf itself, and the leaf keeps the one that brings its mean nearest the
aim. On the global routes the aim is 30 ps under the partitions' flops,
as in A0, and a branch whose leaves are all at least 20 ps short takes
one cell first. On the routed wires the aim is the partitions' mean. In
run 18 the top's registers on ``core_clk`` came out between 456.9 and
469.0 ps at SS, mean 462.3 ps, against the partitions' 462.4 ps. The lift
took 297 cells against A0's 344. The top's own cells fell from 27,318 to
22,530 (goal 24,500) and its hold cells on scan inputs from 4,224 to
204.

C0 is balanced to A0's mean arrival on ``core_clk`` (433, 322 and 258 ps
at SS, TT and FF), because the controllers and the DMA are balanced to it
and the port inputs keep only 6 ps of hold margin at FF. Sign-off reads
C0's mean at 439.5, 323.5 and 257.5 ps (run 18), within 6.2 ps of A0's
at every corner, late at SS and TT. C0's flow settings (the SRAM
gates' placement, the stitching and the lift) are its own, so that A0's
and B1's layouts rebuild as before.

Verification of C0
~~~~~~~~~~~~~~~~~~

C0 runs B1's bench and case files, the ``STATUS`` checks at the end of
the ``errors`` run among them. Sign-off's function checks on C0's sources
gave:

============================= ==============================================
check                         result
============================= ==============================================
bench, slice                  12 of 12 runs pass, stream utilization
                              99.87%, 64 KB segments 52.38%, one channel
                              49.22%
coverage, slice               100% of lines (525) and branches (202)
bench, top                    12 of 12 runs pass, with the same figures
mutants, top's draw           28 of 30, and 18 of 20 in control logic
============================= ==============================================

The four survivors are A0's (the abort settle count, the staging SRAM's
write enable stuck at 1, the merge's ``taken_tag`` update and the credit
tokens without ``reset_n``), in logic that C0 does not change. One drawn
mutant held a return-buffer gate's enable at 1. The SRAM then sees every
edge as in A0, which costs power and changes no output, so sign-off set
it aside by its rule for clock gates and RAM pins and drew another. In
run 18's draw a second, which held a scheduler's ``launch_read`` at 1,
was set aside by the same rule and redrawn. A
mutant that inverts the chip enable reaches both the gate and ``ce_in``,
and the bench catches it.
