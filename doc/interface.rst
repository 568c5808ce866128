Readout engine: interface
=========================

This is what the chip sees of ``readout_top``: its ports, its registers and
the outcome wherever two requests meet on one address or resource. All
ports are synchronous. Ports on ``core_clk`` are registered next to their
pins, and so are those on ``cfg_clk``.

Clocks, resets and scan
-----------------------

============== ==== ===== ==================================================
port           dir  width meaning
============== ==== ===== ==================================================
``core_clk``   in   1     937.5 MHz, shared with the controllers and the DMA
``cfg_clk``    in   1     ``core_clk`` divided by two, rising edges aligned
``core_rst_n`` in   1     synchronous, active low, sampled on ``core_clk``
``cfg_rst_n``  in   1     synchronous, active low, sampled on ``cfg_clk``
``scan_en``    in   1     scan shift enable, low in functional mode
``scan_in``    in   16    scan chain inputs
``scan_out``   out  16    scan chain outputs
============== ==== ===== ==================================================

Minimum reset lengths are 16 ``core_clk`` cycles for ``core_rst_n`` and 8
``cfg_clk`` cycles for ``cfg_rst_n``. Either reset may be applied alone or
both together.

Memory read ports
-----------------

Four AXI4 read masters, ``mem0_`` to ``mem3_``, one per LPDDR5X channel.
``arsize`` and ``arburst`` are absent and take the AXI defaults: 16-byte
beats, incrementing bursts.

================ ==== ===== ================================================
port             dir  width meaning
================ ==== ===== ================================================
``memN_arvalid`` out  1     read address valid
``memN_arready`` in   1     read address ready
``memN_araddr``  out  32    byte address, a multiple of 32
``memN_arid``    out  5     0 to 15 for segment data, 16 for descriptors
``memN_arlen``   out  8     beats minus one, at most 31
``memN_rvalid``  in   1     read data valid
``memN_rready``  out  1     read data ready
``memN_rdata``   in   128   read data, little-endian
``memN_rid``     in   5     ID of the read that the beat belongs to
``memN_rresp``   in   2     any value other than OKAY is an error
``memN_rlast``   in   1     last beat of the read
================ ==== ===== ================================================

Reads of different IDs may return in any order, but the beats of one read
must be contiguous. At most 17 reads are outstanding per port (16 data IDs
and the descriptor ID; descriptor reads on ID 16 return in issue order). A
data read never crosses a 2 KB page. ``rready`` may be low in any cycle.

Output stream
-------------

============== ==== ===== ==================================================
port           dir  width meaning
============== ==== ===== ==================================================
``dma_tvalid`` out  1     beat valid
``dma_tready`` in   1     beat accepted when high with ``dma_tvalid``
``dma_tdata``  out  256   four 8-byte lanes, lane 0 in bits 63:0
``dma_tkeep``  out  32    all ones except on the ``tlast`` beat
``dma_tlast``  out  1     last beat of a pass
============== ==== ===== ==================================================

The stream follows AXI4-Stream rules: a beat is held unchanged until it is
accepted. The lane format and the header are given in the specification,
section Output stream. Every pass, including one that sends no segment,
ends with exactly one ``tlast`` beat, except a pass ended by
``core_rst_n``.

Register interface
------------------

An AXI4-Lite slave on ``cfg_clk`` with a 12-bit byte address and 32-bit
data. It takes one write and one read at a time. The write address and the
write data may arrive in either order, and the write is performed once both
have been accepted. Write strobes select the bytes written. A read whose
address is taken on the edge that takes the last of a write's address and
data returns the old value, and one taken on a later edge returns the new
value. An
address that maps no register reads zero and answers DECERR (``2'b11``) on
``reg_bresp`` or ``reg_rresp``, and a write to it has no effect. Every
other access answers OKAY.

=================== ==== ===== =============================================
port                dir  width meaning
=================== ==== ===== =============================================
``reg_awvalid``     in   1     write address valid
``reg_awready``     out  1     write address ready
``reg_awaddr``      in   12    write byte address (bits 1:0 ignored)
``reg_wvalid``      in   1     write data valid
``reg_wready``      out  1     write data ready
``reg_wdata``       in   32    write data
``reg_wstrb``       in   4     write byte strobes
``reg_bvalid``      out  1     write response valid
``reg_bready``      in   1     write response ready
``reg_bresp``       out  2     OKAY or DECERR
``reg_arvalid``     in   1     read address valid
``reg_arready``     out  1     read address ready
``reg_araddr``      in   12    read byte address (bits 1:0 ignored)
``reg_rvalid``      out  1     read data valid
``reg_rready``      in   1     read data ready
``reg_rdata``       out  32    read data
``reg_rresp``       out  2     OKAY or DECERR
``reg_irq``         out  1     interrupt, high while an enabled status bit is set
=================== ==== ===== =============================================

Registers
~~~~~~~~~

Reset values are zero. RW bits not listed read zero and ignore writes.

========= ====================== ====== =====================================
offset    name                   access fields
========= ====================== ====== =====================================
0x000     CONTROL                RW     [0] start (W, reads 0), [1] abort
                                        (W, reads 0), [2] single (1 for a
                                        single-channel pass), [5:4] channel
                                        of a single-channel pass, [8]
                                        strict_age
0x004     STATUS                 RO     [0] busy, [1] aborted, [2] error,
                                        [3] last_error
0x008     IRQ_STATUS             W1C    [0] done, [1] error, [2] drop (B1
                                        only)
0x00C     IRQ_ENABLE             RW     [1:0] (B1: [2:0]), one enable per
                                        IRQ_STATUS bit
0x010+16n INDEX_BASE_n           RW     [31:8] base address of channel n's
                                        index (bits 7:0 read zero)
0x014+16n INDEX_COUNT_n          RW     [23:0] descriptors in channel n's
                                        index
0x050+4n  DROP_COUNT_n           RO     [31:0] descriptors of channel n
                                        dropped by the sort window
0x060+4n  MALFORMED_COUNT_n      RO     [31:0] malformed descriptors of
                                        channel n
0x070+4n  ERROR_COUNT_n          RO     [31:0] read beats of channel n with
                                        an error response
0x080+4n  BYPASS_COUNT_n         RO     [31:0] reads of channel n issued
                                        ahead of the oldest
0x090     PASS_SEGMENTS          RO     [31:0] segments sent in the pass
0x094     PASS_BYTES_LO          RO     [31:0] segment bytes sent, low word
0x098     PASS_BYTES_HI          RO     [15:0] segment bytes sent, high bits
========= ====================== ====== =====================================

``busy`` is high from a start until the pass has ended. A ``STATUS`` read
whose address is taken on or after the edge that performs a start finds
``busy`` high, and one taken on or after the edge that accepts the ``tlast``
beat finds it low. ``IRQ_STATUS.done`` is set on the first ``cfg_clk`` edge
at least two ``core_clk`` edges after that acceptance, and
``IRQ_STATUS.error`` on the first at least five ``core_clk`` edges after the
handshake of the error beat. ``aborted`` says
that the last pass was ended by abort, ``error`` that a read of the last
pass returned an error response, and ``last_error`` that a read of its last
segment did. All three are cleared by the next start. The counters are
cleared by start, wrap at 2^32 (2^48 for the byte count), and are stable
once ``busy`` is low. The byte count leaves out headers and timestamp
lanes.

``IRQ_STATUS.done`` is set when a pass ends, normally or by abort, and
``IRQ_STATUS.error`` when a read error response arrives. ``reg_irq`` is
registered and is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero.

Requests that meet
~~~~~~~~~~~~~~~~~~

The pass ends on the ``core_clk`` edge that accepts its ``tlast`` beat. A
start or abort performed on that edge or earlier meets the running pass,
and one performed later meets an idle engine.

======================================== ===================================
case                                     outcome
======================================== ===================================
start while busy                         ignored
abort while idle, or after the pass has  ignored
ended
start and abort in one write             idle: start is taken; busy: abort
                                         is taken
write of 1 to an IRQ_STATUS bit in the   the bit stays set
cycle that its event sets it
configuration written during a pass      takes effect at the next start
two reads on one bank in one channel     the scheduler's rule (specification,
                                         Read planning and scheduling)
equal timestamps in two channels         lower channel first
equal timestamps in one channel          index order
======================================== ===================================

B1 stepping
-----------

A0 is the frozen design, and B1 is its metal-only stepping. The ports are
the same in both. B1 changes what is seen in three places.

At each memory port, a data read that hits an open row is issued ahead
of the oldest waiting read of its channel at most eight times running.
After eight such issues in a row, the next data read issued is the
oldest one. Descriptor reads do not count. Everything else in the
scheduler's rule (specification, Read planning and scheduling) stays.

In the registers, ``IRQ_STATUS[2]`` (drop) is set when the sort window of
any channel drops a descriptor, the event that ``DROP_COUNT_n`` counts.
It is cleared by writing one to it, and ``IRQ_ENABLE[2]`` lets it raise
``reg_irq``. Both reset to zero, and in A0 both read zero and ignore
writes.

======================================== ===================================
case                                     outcome in B1
======================================== ===================================
drop in the cycle that a write of 1      the bit stays set
clears ``IRQ_STATUS[2]``
drop with ``IRQ_ENABLE[2]`` clear        the bit is set, ``reg_irq`` is not
                                         raised for it
drops in consecutive cycles or in        the bit is set once and stays set
several channels at once
start of a pass                          the bit keeps its value
drop while ``cfg_rst_n`` holds the       lost, the bit stays clear
register block in reset
``core_rst_n`` alone                     the bit keeps its value, and a
                                         drop held for the register block
                                         is recorded or lost as the
                                         specification's reset timeline
                                         gives for held events
abort while a row miss waits behind      the reads planned before the
row hits                                 abort are still issued, under the
                                         same limit
======================================== ===================================

``STATUS.aborted``, ``STATUS.error`` and ``STATUS.last_error`` follow the
register description above: the next start clears them and so does a
core reset, while a cfg reset leaves them. A ``STATUS`` read whose address
is taken on or after the third ``core_clk`` edge after the handshake of an
error beat finds ``error`` set, and one taken on the second does not show
that beat. In A0 the three bits differ (integration notes, A0 errata).
