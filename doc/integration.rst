Readout engine: integration notes
=================================

``readout_top`` is a hard block in ASAP7, 412.0 x 266.8 um, that reads trigger segments from four LPDDR5X controllers and
sends them to the host DMA as one AXI4-Stream. It has four AXI4 read
masters (``mem0_`` to ``mem3_``), one 256-bit AXI4-Stream master (``dma_``)
and an AXI4-Lite register slave (``reg_``) with an interrupt. The ports and
registers are described in the interface description, and the behaviour
behind them in the specification. These notes list what the chip around
the block must provide and what it receives.

Clocks
------

============ ============================== ===================================
clock        frequency                      relation
============ ============================== ===================================
``core_clk`` 937.5 MHz (1066.667 ps), the   root shared with the controllers
             controllers' DFI clock         and the DMA
``cfg_clk``  468.75 MHz (2133.333 ps)       ``core_clk`` divided by two outside
                                            the block, rising edges aligned
scan clock   100 MHz on both clock ports    ``shift`` mode only
============ ============================== ===================================

The two functional clocks are synchronous. Every rising edge of ``cfg_clk``
meets a rising edge of ``core_clk`` at the source, and every path between
them is timed as a synchronous path. The block has no synchronizer and no
asynchronous input, so the chip must keep the two clocks in phase. In the
block's constraints ``cfg_clk`` is a generated clock on its port with
``core_clk`` as its master, and the chip's constraints should say the same.

Inside the block the insertion delay is at most 595 ps to every flop and
SRAM on ``core_clk`` (714 ps on ``cfg_clk``), and the skew is within
100 ps. The controllers and the DMA must be balanced to the block's mean
clock arrival, because the port budgets below count from it. The block
balances its own registers and its partitions' flops to one mean, so that
the figure is the same whichever registers it is taken over: on
``core_clk`` it is 433 ps at SS, 322 ps at TT and 258 ps at FF from the
clock port (sign-off's port skew check, runs 12, 14 and 15), and the top's registers
and the partitions' flops stand within 3 ps of each other at SS on the
routed wires. Across all levels the arrivals span 444 to 507 ps at SS
with the SDC's derates (63 ps of skew). B1 keeps A0's clock tree, which
its sign-off holds frozen, and the same latency serves both steppings:
the clock report on B1's netlists gives 444.3 to 507.0 ps on ``core_clk`` (62.7 ps of skew) and 442.6 to 475.7 ps on ``cfg_clk`` at SS (runs 14 and 15).

Resets
------

Both resets are synchronous and active low, and each must be driven from a
flop on its own clock. Their minimum lengths follow from the block's reset
pipes and the longest handshake they must clear (specification, Minimum
lengths).

============== ========================== ====================================
reset          minimum length             what it resets
============== ========================== ====================================
``core_rst_n`` 16 ``core_clk`` cycles     pass state, counters, the memory and
                                          stream port stages
``cfg_rst_n``  8 ``cfg_clk`` cycles       the registers and the register port
============== ========================== ====================================

``core_rst_n`` must also reset the four controllers' read ports and the
DMA's stream input. A core reset ends a pass at once, without ``tlast``, and
the block forgets every read it had issued, so no controller may return data
afterwards for a read issued before the reset, and the DMA must drop the
packet it had started. The registers keep their values through a core
reset, while the ``STATUS`` bits and the counters, which are pass state,
are cleared. The register port holds its ready outputs low until the core
logic has been released.

``cfg_rst_n`` resets only the register block. A running pass goes on,
because its configuration was copied at start, and the ``STATUS`` bits and
counters are kept. The register port drops any
access in progress without a response, so the AXI4-Lite master must be idle
when ``cfg_rst_n`` is asserted, or be reset along with it.

Both resets can be driven by one pulse of eight ``cfg_clk`` cycles, which is
16 ``core_clk`` cycles. No port accepts a transfer until the logic behind it
has been released, a few cycles after the reset pin is sampled high again.
An access presented in the first cycle after a reset waits for its ready,
so the chip needs no delay of its own before the first access.

Port timing
-----------

The budgets come from the statement of work, Targets. They count from the
mean clock arrival at the block's registers, and the minimum delay is 0 ps.
Every port is registered next to its pin inside the block. Inputs are
assumed to be driven by ``BUFx4_ASAP7_75t_L`` and outputs to see 10 fF.

=========================== ========== ========== ==================== ===========
ports                       clock      side       budget, in and out   mode
=========================== ========== ========== ==================== ===========
``mem0_`` to ``mem3_``      core_clk   south      430 ps               ``func``
``dma_``                    core_clk   north      535 ps               ``func``
``reg_`` and ``reg_irq``    cfg_clk    north-west 960 ps               ``func``
``core_rst_n``,             own clock  north      430 ps               ``func``
``cfg_rst_n``
``scan_en``, ``scan_in``,   scan clock west, east 3.0 ns               ``shift``
``scan_out``
=========================== ========== ========== ==================== ===========

The memory ports run west to east from controller 0 to controller 3, each
facing its controller. The clock and reset pins sit on the north edge between
``reg_`` and ``dma_``. Setup is checked at SS, 0.63 V and 100 C with 5% OCV,
and hold at SS and FF, with 32 ps of setup and 8 ps of hold uncertainty.

The memory controllers
----------------------

The controllers must handle the following:

- AXI4 reads of 16-byte beats in incrementing bursts (``arsize`` and
  ``arburst`` are absent and take these values). ``arlen`` is at most 31 for
  segment data and 15 for descriptors, and no read crosses a 2 KB page.
- Up to 17 outstanding reads per port: IDs 0 to 15 for segment data and ID
  16 for descriptors, of which at most one is outstanding. A controller that
  takes fewer may hold ``arready`` low, in any cycle.
- No interleaving of read data between IDs. The beats of one read must be
  contiguous, although reads with different IDs may return in any order.
- Read data held on ``rdata`` until ``rready`` takes it. ``rready`` can be
  low in any cycle, and it stays low for long stretches while the slice of
  that channel streams a segment from its buffer.
- ``rresp`` OKAY for good data. Any other value is counted as a read error,
  and the data is still sent.

The scheduler assumes the address map of the specification (column
[10:0], bank [14:11], row [31:15]). Another map still reads the right data,
but the open-row choice then saves nothing. The stated throughput also
assumes that each controller, over a round of segments, delivers at least
two thirds of its 16 B a cycle on reads of 512 B within one row.

The DMA
-------

The DMA receives a standard AXI4-Stream. It may lower ``tready`` in any
cycle, and a beat then stays unchanged on the port until it is accepted.
The block does not wait for ``tready`` before raising ``tvalid``. Every pass
ends with one ``tlast`` beat, and that beat carries no bytes (``tkeep``
zero) when the pass fills whole beats or sends no segment, so the DMA must
accept such a beat. The stated rate of one beat a cycle needs ``tready``
high.

Each segment in the stream is preceded by an 8-byte header, and the first
segment of a pass also by its full timestamp (specification, Output
stream). ``tkeep`` is all ones on every other beat.

Register map
------------

The register slave decodes a 12-bit byte address on ``cfg_clk``
(interface, Registers). Every register resets to zero on ``cfg_rst_n``;
the read-only counters and ``STATUS`` are pass state and clear on
``core_rst_n`` and at each start. The two steppings differ only in
bit 2 of ``IRQ_STATUS`` and ``IRQ_ENABLE``, which read zero and ignore
writes in A0.

========= ================== ====== ======= ===================================
offset    name               access reset   bits, A0 and B1
========= ================== ====== ======= ===================================
0x000     CONTROL            RW     0       [0] start, [1] abort (both write
                                            only, read 0), [2] single, [5:4]
                                            channel, [8] strict_age
0x004     STATUS             RO     0       [0] busy, [1] aborted, [2] error,
                                            [3] last_error
0x008     IRQ_STATUS         W1C    0       [0] done, [1] error; B1 also [2]
                                            drop
0x00C     IRQ_ENABLE         RW     0       [1:0]; B1 [2:0], one enable per
                                            ``IRQ_STATUS`` bit
0x010+16n INDEX_BASE_n       RW     0       [31:8] index base of channel n
0x014+16n INDEX_COUNT_n      RW     0       [23:0] descriptors in the index
0x050+4n  DROP_COUNT_n       RO     0       [31:0] sort-window drops
0x060+4n  MALFORMED_COUNT_n  RO     0       [31:0] malformed descriptors
0x070+4n  ERROR_COUNT_n      RO     0       [31:0] read beats with an error
0x080+4n  BYPASS_COUNT_n     RO     0       [31:0] reads issued ahead of the
                                            oldest
0x090     PASS_SEGMENTS      RO     0       [31:0] segments sent
0x094     PASS_BYTES_LO      RO     0       [31:0] segment bytes, low word
0x098     PASS_BYTES_HI      RO     0       [15:0] segment bytes, high bits
========= ================== ====== ======= ===================================

Any other offset reads zero and answers DECERR. In B1, ``reg_irq`` is high
while ``IRQ_STATUS & IRQ_ENABLE`` is not zero over all three bits; a drop
in any slice, a pulse on ``core_clk``, is held for two ``core_clk`` cycles
so that exactly one rising edge of ``cfg_clk`` samples it, and a drop
sampled on the edge that performs a write of one leaves the bit set
(specification, B1 stepping, Drop status).

Programming a pass
------------------

A pass is set up and started like this:

1. Read ``STATUS`` until ``busy`` is 0.
2. For each channel that takes part, write ``INDEX_BASE_n`` (a multiple of
   256) and ``INDEX_COUNT_n``.
3. Write ``IRQ_STATUS`` with ``0x3`` to clear old events, and set
   ``IRQ_ENABLE`` (``0x1`` for done, ``0x3`` for done and read errors).
4. Write ``CONTROL`` with ``start`` and the pass's fields in one write:
   ``0x001`` for a merged pass, ``0x025`` for channel 2 alone, plus
   ``0x100`` to force the oldest read first (``strict_age``).
5. Wait for ``reg_irq``, or poll ``STATUS`` until ``busy`` is 0.
6. Read ``STATUS`` (``aborted``, ``error``, ``last_error``), the pass counts
   and the per-channel counters, and clear ``IRQ_STATUS``.

The fields written with ``start`` apply to that pass, and later writes to
them take effect at the next start. To abort, write ``CONTROL`` with
``abort`` (``0x002``) and the same fields as before. The pass then ends on a
segment boundary with ``tlast`` and sets ``done`` and ``aborted``. The
``prev_error`` bit of each header refers to the previous segment in the
stream, and ``last_error`` to the last segment of the pass.

The index and the segments must follow the descriptor rules: lengths of
64 B to 64 KB in multiples of 8 B, segment addresses on 32-byte boundaries
and the channel field equal to the index's channel. Other descriptors are
dropped and counted as malformed. A descriptor whose timestamp is smaller
than those of ``SORT_DEPTH`` or more descriptors kept before it in the same
index is dropped and counted in ``DROP_COUNT_n``. ``SORT_DEPTH`` is 17.

Hand-off views
--------------

The views below are built by ``make signoff``, which rebuilds every level
from a clean checkout and runs the sign-off checks (``make views`` builds
the LEF and Liberty views of the routed levels alone). They are build
results and are not kept in the repository. Each level has its own set,
so the top can also be taken flat with its partitions' netlists and
parasitics.

============== ===================================== ==========================================
view           file                                  content
============== ===================================== ==========================================
GDS            ``build/LEVEL/final/final.gds``       the top with the partitions and SRAMs
                                                     merged in
LEF            ``build/LEVEL/views/LEVEL.lef``       outline, pins and obstructions; the top's
                                                     signal routing up to M7, power on M8 and
                                                     M9
Liberty        ``build/LEVEL/views/LEVEL_slow.lib``, a timing model for each corner, slow (SS)
               ``_fast.lib``, ``_typical.lib``       and fast (FF) for timing and typical for
                                                     power, each written in a session of its
                                                     own on the extracted wires
netlist        ``build/LEVEL/final/final.v``         the gate-level netlist, scan chains
                                                     stitched
SPEF           ``build/LEVEL/final/final.spef``      extracted parasitics; the kit has one set
                                                     of extraction rules, which serves every
                                                     corner
SDC            ``constraints/LEVEL.func.sdc``,       the constraints for the ``func`` and
               ``constraints/LEVEL.shift.sdc``       ``shift`` modes
============== ===================================== ==========================================

The SRAMs' timing views are abstract and have a single corner. Every
figure of the hand-off that involves an SRAM path is therefore an estimate,
and the Liberty models carry the same caveat.

Power enters on M9 bumps at a 40 um pitch for each rail. The block's
budget for static drop is 3% per rail, 2% in the top and 1% in each
partition, with each 256x128 SRAM counted at 3.5 mW and each 64x256 at
3.0 mW.

The top's drop is judged with the bump map below, in the block's
coordinates. Each bump is taken as a 16 um pad that feeds its rail's M9
strap along 16 um. The chip's bump map must put a bump of each rail
within a few microns of these places, in particular the columns over
the formatter's middle (x = 208.27 um), where the formatter draws about
30 mA on each rail. ``scripts/bump_sources.py`` writes the map from the
top's placed DEF.

====== ====================== =================== ===========================
rail   columns (x, um)        rows (y, um)        M9 straps of the rail
====== ====================== =================== ===========================
VDD    40.54 to 400.54, 40 um 25 to 265, 40 um    20.54 + 20 k
VSS    50.54 to 410.54, 40 um 5 to 245, 40 um     10.54 + 20 k
====== ====================== =================== ===========================

A trial that fed each bump at a single point on its strap read 2.3% to
3.1% of drop in the top, depending on where the map stood against the
formatter; the figures on record come from the 16 um pads.

B1 stepping
-----------

After A0 tapeout a metal-only stepping, B1, adds two changes. In each bank
slice, a read that hits an open row may pass the oldest waiting read at
most eight times running, and the oldest is then issued. In the top, a
sticky status bit, ``IRQ_STATUS[2]`` with its enable ``IRQ_ENABLE[2]``,
flags window drops. In A0 both bits read zero and ignore writes, so
software written for B1 also runs on A0, without the interrupt. The
starvation limit waits on the memory vendor's qualification of the refresh
setting that exposes the starvation. B1 also mends both A0 errata below:
the ``STATUS`` bits of a pass follow the register map, and ``scan_en``
meets its budget at every scan-enable pin.

A0 already carries what B1 reconnects. The scheduler's force-oldest select
is driven by a flop (``strict_age``), and every issue that passes the oldest
read is a registered bypass event, counted in ``BYPASS_COUNT_n``. B1 builds
its count of consecutive bypasses, the compare with one cycle of
look-ahead and the OR into the force select from these registered signals,
so the one-cycle pick is not touched. Each slice's drop pulse already
reaches the top and is counted, ``reg_irq`` already has its own sources, and
the read data register keeps a flop for every bit, reserved bits included.

No cell is added or moved. The changes use spare cells, which make up at
least 2% of each level's cell area in groups within 30 um of every point,
on existing clock leaves and scan chains. Larger groups sit beside the
scheduler's pick, sized for about five flops and fifteen gates, and beside
the interrupt logic. B1 is an ECO script on the A0 database with its RTL
change as a patch. It is proved equivalent to the patched RTL and signed
off again with the same limits, and a KLayout XOR against A0 must show no
difference below M1. The pins and the LEF stay the same, while the netlist,
Liberty and SPEF views are delivered again for B1.

The B1 views lie beside A0's under ``build/b1``, and ``make signoff``
builds them with A0's. B1's formatter has A0's logic and pins, with its
``scan_en`` pins behind spare buffers, so its views differ from A0's only
in their timing figures.

========= =============================================== ===============================================
view      A0                                              B1
========= =============================================== ===============================================
GDS       ``build/LEVEL/final/final.gds``                 ``build/b1/LEVEL/final/final.gds``
LEF       ``build/LEVEL/views/LEVEL.lef``                 ``build/b1/LEVEL/views/LEVEL.lef``
Liberty   ``build/LEVEL/views/LEVEL_CORNER.lib``          ``build/b1/LEVEL/views/LEVEL_CORNER.lib``
netlist   ``build/LEVEL/final/final.v``                   ``build/b1/LEVEL/final/final.v``
SPEF      ``build/LEVEL/final/final.spef``                ``build/b1/LEVEL/final/final.spef``
SDC       ``constraints/LEVEL.func.sdc``, ``.shift.sdc``  the same files
========= =============================================== ===============================================

LEVEL is any level, and CORNER is ``slow``, ``fast`` or ``typical``.
``make b1-views``, ``make b1-views-formatter`` and ``make
b1-views-readout_top`` write the B1 views alone.

The B1 slice takes its pass limit on 5 spare flops and 26 spare gates of
the larger group beside the scheduler's pick, and 4 spare buffers for
the 8 scan-enable pins on its ``scan_en`` port net. The B1 formatter
takes one spare buffer for its one such pin. The B1 top takes
``drop_hold`` on a spare flop on ``core_clk`` and the two new interrupt
bits on spare flops on ``cfg_clk`` about 47 um from the interrupt logic,
since the larger group there was hung on ``core_clk`` when A0 was built,
with 24 spare gates. Its ``STATUS`` change takes ``pass_error`` on a
spare flop beside the read error flops and 9 spare gates, ``scan_en``'s
two early pins take 3 spare buffers, and 6 nets that the ECO left over
the slew limit take a spare buffer beside their drivers (run 18). The
constraints and the bump map are A0's.

C0 revision
-----------

C0 is the next full-layer revision of the bank slice and the top. It has
B1's function, ports, pins and register map, so software and the chip's
wiring see no difference from B1. What changes is inside: each 256x128
SRAM of a slice has its clock gated by its chip enable, the scan chains
are stitched by clock leaf after the clock tree, and the top's clock
leaves are balanced in finer steps. The outlines, the pin positions, the
power pins, the bump map and the constraints are A0's, and the formatter
is B1's layout with its B1 views.

========= =============================================== ===============================================
view      A0                                              C0
========= =============================================== ===============================================
GDS       ``build/LEVEL/final/final.gds``                 ``build/c0/LEVEL/final/final.gds``
LEF       ``build/LEVEL/views/LEVEL.lef``                 ``build/c0/LEVEL/views/LEVEL.lef``
Liberty   ``build/LEVEL/views/LEVEL_CORNER.lib``          ``build/c0/LEVEL/views/LEVEL_CORNER.lib``
netlist   ``build/LEVEL/final/final.v``                   ``build/c0/LEVEL/final/final.v``
SPEF      ``build/LEVEL/final/final.spef``                ``build/c0/LEVEL/final/final.spef``
SDC       ``constraints/LEVEL.func.sdc``, ``.shift.sdc``  the same files
========= =============================================== ===============================================

LEVEL is ``bank_slice`` or ``readout_top`` for C0, whose top takes B1's
formatter views and GDS. ``make c0-views-LEVEL`` writes C0's views
alone, and ``make signoff`` builds them with A0's and B1's.

C0's tree is built anew, and it holds A0's latency within 6.2 ps:
sign-off's mean arrival at the top's registers on ``core_clk`` is 439.5,
323.5 and 257.5 ps at SS, TT and FF, against A0's 433.3, 321.5 and
258.1 ps (run 18). A chip balanced to A0 therefore serves C0. C0 is
6.2 ps late at SS, which costs the port outputs that much setup margin
and gives it to the inputs, and the port budgets still hold at every
corner. The top's registers stand at 462.3 ps mean at SS on the routed
wires, against the partitions' flops at 462.4 ps.

The scan ports and the 16 chains are A0's: three in each slice, two
through the formatter and the top's two, one on each clock. Inside the
slice and in the top's own chains the order of the flops differs,
because C0 stitches them by clock leaf after the tree, so test patterns
must be generated on C0's netlists (chains of 2,269, 2,269 and 2,268
flops in each slice, 5,482 and 319 in the top's own, run 18). In ``shift`` mode the SRAM clock gates are open, since their
test enable is ``scan_en``.

On the workload at the typical corner a C0 slice draws 19.5 mW against
A0's 24.7 mW, since its SRAM clocks stop on idle cycles, and the top
with its partitions 107.0 mW against 127.9 mW (run 18).

A0 errata
---------

Two faults of A0 came to light after release 1.0. B1 and C0 mend both,
and A0's taped-out layout keeps them.

The ``STATUS`` bits of a pass. In A0, ``STATUS.aborted``,
``STATUS.error`` and ``STATUS.last_error`` are registers of the register
block on ``cfg_clk``, where the register map gives them as pass state on
``core_clk``. Three cases then differ:

=========================================== ================================== ====================
case                                        A0                                 B1 and C0
=========================================== ================================== ====================
core reset alone                            the three bits keep their values   cleared
cfg reset alone                             the three bits are cleared, also   kept
                                            in a running pass whose error is
                                            then not shown
start performed on the ``core_clk`` edge    the start is taken, but the ended  cleared by the start
after the one that accepts ``tlast``        pass's ``aborted`` and
                                            ``last_error`` stay, and ``error``
                                            stays set through the new pass
=========================================== ================================== ====================

Software on A0 writes a start only after it has read ``STATUS.busy`` low
or seen ``IRQ_STATUS.done``, which puts the write several ``core_clk``
edges after the pass's end. After a reset of either domain alone it takes
the three bits as unknown until the next pass ends, and it takes a pass's
read errors from ``ERROR_COUNT_n``, which follows the register map under
both resets.

``scan_en`` in ``shift`` mode. Timed at its budget (Port timing), A0's
``scan_en`` reaches the top's two scan input stage flops 23.7 ps too
early for hold at FF (15.8 ps at SS), and 8 scan-enable pins of each bank
slice up to 13.1 ps too early at SS against the slice's minimum input
delay of 20 ps. In both partitions the ``scan_en`` port also drives
scan-enable pins with no buffer between. On A0 the tester must change
``scan_en`` no earlier than 30 ps after the mean clock arrival at the
registers, that is with a minimum input delay of 30 ps in place of 0 ps.
A tester changes it before and after each shift, away from the scan
clock's edges, so this costs nothing in practice. Flat timing of the
whole A0 chip in ``shift`` mode finds only the top's two flops short
(14.3 ps at FF), since the top's buffers delay ``scan_en`` on its way to
the slices' pins (run 18).

Known weaknesses
----------------

These bear on integration. The README lists every weakness the project
knows of, with what was tried.

- The SRAMs' timing views are typical-only abstracts, so slack and power
  on SRAM paths are estimates in every view of both steppings.
- The top's static drop depends on where the chip's bumps stand against
  the formatter's middle: the figure on record takes each bump of the map
  above as a 16 um pad, and a map that keeps its columns away from the
  formatter read up to 3.1% against the top's 2% in trials.
- One formatter flop has a clock buffer of its own and is the latest sink
  of ``core_clk``, about 50 ps after the formatter's mean. It is inside
  the skew limit and inside the latency the controllers and DMA are
  balanced to, and its paths are timed with it.
- Each input port carries 45 to 55 ps of hold delay at FF, since its
  minimum input delay of 0 ps counts from the mean arrival. A chip that
  drives the inputs later than the mean arrival has margin to spare; one
  that drives them earlier than 0 ps breaks hold.
- No bench run carries the drop, bypass or segment counters past 2^16,
  nor the byte count into ``PASS_BYTES_HI``; the malformed and error
  counters are carried past 2^16 and read while they cross.
