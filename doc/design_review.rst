Readout engine: design review
=============================

Each row is a fault that was shown with a concrete failing case against the
plan, with its severity, the fix now in the specification (or the reason
for none) and the run that covers it. DR1 to DR12 come from the review of
the architecture against the statement of work. R13 onwards were found
later by reading the specification against the plan. Bench runs are named
by their ``+test`` value (specification, Verification).

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Slice 2 drains its segment while channel 2 returns a beat every
       cycle. Ready is registered in the slice and again at the port, so
       up to four beats arrive after the R skid is full. AR requests and
       stream beats are lost the same way when ``arready`` or ``tready``
       drops.
     - serious
     - Every handshake boundary is a skid stage that lowers its flag while
       as many entries are free as the round trip delivers (R 8 and 4, AR
       4 and 3, ``dma_`` 8 and 4).
     - backpressure
   * - DR2
     - Abort 20 KB into a 64 KB segment with 16 reads issued. Stopping the
       reads leaves the stream without ``tlast``, and the next pass starts
       with the old lines and window.
     - serious
     - The abort sequence finishes the taken segments, waits for issued
       reads, flushes, ends with ``tlast``, and start clears all pass state
       (specification, Abort).
     - abort
   * - DR3
     - Descriptors are dropped at core edges 2k and 2k+1. One flag held
       for the next ``cfg_clk`` edge carries both, and the counter moves
       by one.
     - serious
     - The drop, malformed, error and bypass counters run on ``core_clk``
       and the register block reads them over the synchronous path.
     - drops
   * - DR4
     - A limit of eight bypasses driven from the grant lengthens the
       one-cycle pick. Driven from the registered issue, the ninth bypass
       still gets through.
     - serious
     - A0 registers the bypass event and drives force-oldest from the
       ``strict_age`` flop. B1 uses registered signals with one cycle of
       look-ahead, from a spare group of at least five flops and fifteen
       gates beside the pick.
     - B1 sign-off (bench on the patched RTL, equivalence proof)
   * - DR5
     - ``cfg_rst_n`` falls, the port flops clear two edges later, and a
       write accepted in between loses its response. The master waits for
       ``reg_bvalid`` for ever.
     - serious
     - Port-stage handshake flops take the reset pin itself. The rest is
       released no earlier, and the minimum lengths cover pipe, tree and
       the longest handshake.
     - core_reset, cfg_reset, both_resets
   * - DR6
     - Segment A (slice 0) is followed by B (slice 1). With credits for
       all slices, B's lines overwrite the formatter input while A
       streams. With credits only after A ends, B's head comes eight
       cycles late, about 70% at 512 B.
     - serious
     - Credits go only to the next slice in timestamp order, starting one
       round trip before the current segment's last beat, from the
       announced length.
     - workload (``stream_utilization_pct`` at least 99)
   * - DR7
     - A 512 B segment brings 16 input beats but needs 16.25 output beats.
       Credits spent one per input beat let the header lanes overflow
       pack's write-side FIFO after about twelve segments.
     - serious
     - Header and timestamp lanes are charged against the credit space.
       R17 completes this fix.
     - workload, 64 B phase included
   * - DR8
     - The 64x256 SRAM is 33.25 x 46.8 um with its 521 pins on M4 along
       one edge. A formatter 45 um tall needs it rotated, which puts its
       stripes parallel to the M5 straps and its pins on a horizontal
       edge.
     - serious
     - The formatter is at least 51 um tall with unrotated SRAMs facing
       inward, and the die becomes about 386 x 257 um.
     - floorplan check in CI, early sign-off of the placed formatter
   * - DR9
     - The planned cell count and ``SORT_DEPTH`` were not defined
       together, and the outline was fixed before the depth.
     - serious
     - The count is placed cells without taps, fill and decap over all
       instances. The first placed count sets ``SORT_DEPTH`` (12 to 20),
       and the outlines follow.
     - run record of the first placement in runs/
   * - DR10
     - Every SRAM input asks for 50 ps of hold at every corner, and an LVT
       flop next to it launches in about 30 ps at FF. The 2,184 inputs
       need two or three delay cells each, with no area for them.
     - moderate
     - The delay cells are in the estimates, and a 5 um band along each
       SRAM pin edge is kept for them.
     - hold at FF in each level's sign-off, utilization after repair
   * - DR11
     - Beyond the first 8 KB of a 64 KB segment, each line costs two
       single-SRAM writes and a drain, 10.7 B a cycle.
     - moderate
     - The skid pairs two beats and writes both SRAMs in one cycle.
     - large (near 53), single (near 50)
   * - DR12
     - A zero-length descriptor gives an ``arlen`` that wraps to 255, a
       4 KB burst across a page over other reads' lines. A length that is
       not a multiple of 8 shifts every later lane.
     - moderate
     - ``desc_fetch`` drops and counts descriptors with a bad length,
       alignment or channel.
     - malformed
   * - R13
     - Slice 0 streams a 64 KB segment whose later lines come at 16 B a
       cycle. Credits sent for lines not yet written come back late, while
       the credits for slice 1's next segment, sent early from the
       announced length, come back on time, so slice 1's lines reach the
       merge in the middle of slice 0's segment.
     - serious
     - Credits are sent only against ``line_avail`` tokens, for lines
       already in the return buffer, and every line returns
       ``CREDIT_LATENCY`` edges after its credit.
     - large, workload, backpressure
   * - R14
     - A 64 KB segment's header goes into staging with its first line and
       can be on the stream thousands of cycles before a read of its last
       line returns an error. Its own error flag cannot be known in time.
     - moderate
     - The header's ``prev_error`` refers to the previous segment in the
       stream, and ``STATUS.last_error`` reports the last segment of the
       pass.
     - errors
   * - R15
     - After ``cfg_rst_n`` rises, the register port's handshake flops run
       three edges before the register logic, and a write accepted then
       is lost. A start written during a core reset is accepted while
       ``readout_ctrl`` is in reset and has no effect.
     - serious
     - Every ready output stays low until the delayed reset has released
       all logic behind its port. For the register port that includes the
       core logic.
     - core_reset, cfg_reset, both_resets
   * - R16
     - A pass of one 112 B segment has 16 lanes (header, timestamp, 14
       data lanes), which leave as four full beats, and a pass with no
       segment has no lane at all. No beat is left to carry ``tlast``.
     - serious
     - The pass ends with one beat with ``tkeep`` zero and ``tlast``.
     - timestamps (an empty pass, a pass ending exactly on a beat), abort
   * - R17
     - At full output rate the staging SRAM pair takes one write while it
       gives one read each cycle. With 512 B segments the input brings 65
       lanes for every 64 sent, and free space never runs out while the
       output keeps up, so the surplus gathers in front of staging and
       overflows the write-side FIFO after about eight segments.
     - serious
     - Credits are also paced by a lane bucket that refills by four lanes a
       cycle and holds nine, so lanes never come in faster than they
       leave (specification, Staging).
     - workload
   * - R18
     - Abort while slice 1, none of whose segments has been taken, plans a
       64 KB segment with a full return buffer. Slice 1 gets no credits,
       its planner cannot finish, and the pass never ends.
     - serious
     - Planners finish only the segments the formatter has taken. Other
       lines are discarded at the flush.
     - abort
   * - R19
     - ``desc_fetch`` with two descriptor bursts in flight and 16 data
       reads has 18 reads outstanding, one more than the controllers are
       told to expect.
     - moderate
     - One descriptor burst is outstanding at a time.
     - backpressure (controller model counts outstanding reads)
   * - R20
     - The planner closed its open read between segments whenever the
       slice's announcement queue was full, while the specification said
       an adjacent segment is always coalesced within the read limits. A
       mutant without that condition survived, and matched the
       specification's rule where the RTL did not.
     - minor
     - The condition stays: with the queue full the next segment cannot be
       released until the formatter takes an announcement, which may wait
       for the open read's lines. The specification now states the cut.
     - none yet: the bench does not check where reads are cut

Layout review
-------------

A review of the layouts of runs 10 and 11 against the specification
found the following. Each row names the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 30 26

   * - id
     - finding
     - fix
     - covered by
   * - L1
     - The outlines were sized from routed cell area, while the
       specification sizes them from the starting utilization. Measured
       on the database that enters global placement, the slice started
       at 55.9% and the formatter at 49.8%, against 52% and 54%.
     - The layout report measures the starting utilization there and
       holds it to 51 to 53% and 53 to 55%. The slice is 91.8 um wide
       (51.86%), the formatter 194.4 um (54.03%), the die 412.0 x
       266.8 um.
     - run 12; layout report (``start``), its cases at 9% and 93%
   * - L2
     - The top carried about 8,800 hold cells and each slice 2,318, most
       of them put on scan hops by the margin of a repair on the global
       routes.
     - Hold is repaired once, on the extracted wires after detailed
       routing, with 6 ps of margin. Hold cells fell from 19,123 to
       13,472 over all instances. Port inputs keep their 45 to 55 ps
       need, which the 0 ps minimum input delay from the early reference
       clock sets.
     - run 12; ``make hold-classes-LEVEL``
   * - L3
     - The top's registers stood 32 ps before the partitions' flops, so
       its own port reference and flat timing's differed by as much.
     - The ECO lifts the top's leaves on the routed wires to the
       partitions' mean: 456.8 against 454.6 ps at SS.
     - run 12; flat timing (setup +45.0 ps, was +7.7 ps)
   * - L4
     - Skew across the levels was 88.2 ps of the 100 ps allowed, with
       the leaves lifted on global-route arrivals.
     - The lift on the global routes stops 30 ps short, and the rest is
       done on the extracted wires. The skew is 63.0 ps.
     - run 12; clock report
   * - L5
     - Identical layouts gave GDS files with new hashes.
     - The final GDS is written again without dates and compared with
       the merge's. The M8 and M9 pitch question is listed in run 12
       with what was ruled out.
     - run 12; ``make gds-stamp-selftest``; run 14, whose clean
       rebuild gave every A0 GDS with the working build's hash; run 15,
       whose every GDS, DEF, netlist and view equals run 14's
   * - L6
     - The bump map followed the old die.
     - The map is written from the top's placed DEF, a column of each
       rail over the formatter's middle.
     - run 12; sign-off ``ir`` at every level
   * - L7
     - No bench run reached the high halves of the 32-bit counters.
     - The drops run carries the malformed and error counters across
       2^16 and reads them while they cross. The drop, bypass and
       segment counters and the byte count's upper half are still not
       carried.
     - drops; a late and an early carry made by hand fail it
   * - L8
     - ``make ci`` took 21 to 27 minutes.
     - CI runs its steps side by side within the machine's cores.
     - 31.1 to 18.5 minutes on one copy with the same checks, coverage
       added

C0 revision review
------------------

A review of release 1.0 on its workload power and its top's cell count
found the first three rows. The C0 plan that answers them was then read
against the requirements, and C1 to C4 are the faults that reading
showed. Each row names the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 30 26

   * - id
     - finding
     - fix
     - covered by
   * - P1
     - A slice drew 24.7 mW on the workload at the typical corner, 7.6
       mW of it in the three SRAM clock pins. The SRAM view charges
       1.35 pJ on every clock edge, and the clocks ran in every cycle
       while the descriptor SRAM is enabled in 0.5% of cycles and each
       return-buffer SRAM in 47%.
     - Each 256x128 SRAM wrapper puts a clock gate in front of the
       macro, enabled by its chip enable, with ``scan_en`` on its test
       enable (specification, C0 revision).
     - ``make power-bank_slice_c0`` and ``power-readout_top_c0``; the
       power goals of ``bank_slice_c0`` and ``readout_top_c0``
   * - P2
     - The top carried 4,224 hold cells on scan inputs for 5,830 flops,
       because its chains were stitched by location before the tree and
       its leaves were lifted about 25 ps at a time.
     - C0 stitches the chains again after the tree, leaf by leaf, and
       lifts each leaf with one cell chosen for its delay.
     - run 18 (the top's hold cells on scan inputs 4,224 to 204, its own
       cells 27,318 to 22,530); ``make c0-hold-classes-readout_top``; the
       ``placed_cells`` goal of ``readout_top_c0``
   * - P3
     - B1's make rules followed file dates while A0's followed the
       content of their inputs, so a checkout laid over an old build
       could redo B1's ECO or keep a stale one.
     - Every B1 stage keeps a hash of its inputs and of the inputs its
       result was built from, and runs again only when they differ.
       C0's stages are built the same way.
     - ``make -n`` of every B1 target after ``touch`` of every input
       runs nothing; ``make release-hashes``
   * - C1
     - The kit's ICGx2 drives the SRAM's 25 fF clock pin at about 96 ps
       of slew at TT against the 60 ps limit, and clock gates are on the
       don't-use list, so no repair can resize it. A buffer after it
       would put the SRAM outside the balanced tree.
     - The wrapper instantiates ``ICGx5_ASAP7_75t_L`` (43 ps at 25 fF),
       fixed beside its SRAM before the tree, with the net to the SRAM
       held as it is while the tree is built.
     - the clock report's SRAM pins on C0 (34.5 ps at TT, gate outputs
       45.6 ps); sign-off ``clocks`` on ``bank_slice_c0``
   * - C2
     - Leaves ordered by clock arrival put leaves far apart next to each
       other, and such hops need several repeaters each.
     - Leaves follow one another in location order along bands of
       10 um, turning back at each end, with the flops of a leaf in
       location order.
     - runs 16 and 17 (hops that change leaf 4,777 to 386 in the slice
       and 3,592 to 343 in the top's core_clk chain)
   * - C3
     - The chip balances the controllers and the DMA to A0's mean
       arrival, and the port inputs keep 6 ps of hold margin at FF, so
       a C0 tree that arrives later fails hold on the read data inputs.
     - C0 is balanced to A0's mean arrival, or the integration notes
       give C0's latency and say that the chip must balance to it.
     - run 18 (sign-off's mean arrival 439.5, 323.5 and 257.5 ps
       against A0's 433.3, 321.5 and 258.1 ps, 0.6 ps early at FF); ``make
       c0-clock-report-readout_top`` at SS, TT and FF
   * - C4
     - Stitching and the lift live in the shared flow settings and ECO
       procedures, so editing them in place changes A0's layouts and
       B1's ECO, and the placed C0 database has no chains to check.
     - C0's settings and hooks are its own (``flow/c0``) and source
       A0's scripts unchanged. C0's chain check reads the database
       after the tree.
     - ``make release-hashes``; ``make c0-check-floorplan-LEVEL`` and
       its self-test
