Run 08: the top assembled from the routed partitions
====================================================

The top places the partitions' abstracts, written from their finished
databases on extracted wires, one corner a session, so that each view
carries its own clock tree path (161 to 201 ps at SS for the slice). It
then builds its clock trunk and tree, routes and goes to GDS with the
partitions' GDS merged in (``make final-readout_top``). Six layouts were
needed; each row below names what the previous one showed.

=== ============================================ ===================================================
try what changed                                 result
=== ============================================ ===================================================
1   trunk buffers, the tree builder given only   top registers 390 to 690 ps at SS (gated branches
    a root net behind the trunk                  not balanced), hold -283 ps at FF into the
                                                 ``dma_`` FIFO; global routing overflowed on 6% of
                                                 the die, 862 nets across 824 tracks between slices
                                                 1 and 2, where the placer had put 700 cells
2   registers left on the port's net, so the     registers 258 to 480 ps, partition pins 245 to
    tree builder keeps the trunk and counts it;  281 ps; overflow 34,793 (channel between the rows
    partition pins and cfg_clk balanced after    and the north band), all four slices' 256-bit
    the tree; no rows between the slices         lines running to one OR at the formatter's pins
3   line data ORed in pairs ahead of the spine   overflow 7,372 (0.8% of the die), along memory
    register; die 386 x 265 um, 12 um channels,  port 1's pins and in the channel above slices 0
    14 um north band                             and 1
4   8 more rows in the south band, 15% of each   global routing clean; setup -253 ps after a slew
    track kept from M4 up in place of 25%        repair behind hold left chains of weak buffers;
                                                 detailed routing left 769 markers, 746 in the
                                                 channel above slices 0 and 1 (2,338 cells there)
5   slew, setup and hold repaired in two rounds; global routing overflowed on 2% of the die along
    soft blockage over the channel's west part   the rest of the channel
6   no blockage, placement density 0.50 with a   setup +71 ps and hold +11 ps at global route;
    site of padding in global placement; a       the first detailed route left 70 markers in the
    second detailed route with another seed      corner where the channel meets the formatter, the
                                                 second none; setup +125 ps, hold +4.9 ps in the
                                                 flow's final report
=== ============================================ ===================================================

Try 6 is the layout on record. The hold repair at global route added 7,422
buffers, most on input ports and on scan paths between registers of
different branches of the top's tree, which is deeper than a partition's
(about 440 ps at SS) because the top's registers are spread over the
whole die. The top has 26,066 cells after routing, against 17,695 at placement.

The project's own checks of try 6:

===================================== ============================================
check                                 result
===================================== ============================================
scan shift, all 16 chains             pass (0 to 11 through the slices, 2,269
                                      flops each; 12 and 13 through the formatter;
                                      14 and 15 the top's own, 5,472 and 320)
reset check, RTL and netlist          pass, 19 control outputs
flat timing, all levels linked        setup +67.6 ps at SS (inside the slices),
                                      hold +23.0 ps at SS and +4.8 ps at FF
clock report, all levels at SS        core_clk 368.8 to 471.9 ps, skew 103.0 ps
                                      (limit 100): fails; cfg_clk 413.4 to
                                      438.6 ps
layout report                         fails on one channel of 12.024 um (limit
                                      12); SLVT 1.9%, utilization 73.4%, spares
                                      2.32% within 23.5 um, layers and pin sides
                                      pass
===================================== ============================================

The skew runs from the top's memory port stages in the south band (the
earliest, 369 ps) to registers deep in the slices (472 ps). The channel
width comes from the floorplan snapping each slice's position down to the
M5 track pitch, where it should snap their pitch.

The top's whole sign-off (``signoff run signoff/readout_top.toml
--record``, about 100 minutes on six cores, most of it in DRC) ended in
SIGNOFF FAIL with 18 checks passed: lock, size, design, placement, grid,
bench, coverage, corners, macros, exceptions, clocks, constrained, sdc,
routing, LVS, mutants, levels (both partitions' runs pass on the same GDS
and RTL) and goals. What failed::

  FAIL  parasitics   2 of 28237 loaded nets have no or partial parasitics:
                     scan_chain0_end, scan_chain1_end
  FAIL  electrical   slew/func/SS: 33 pins over; worst _17829_/A 0.3932 ns
                     (at most 0.32)
  FAIL  slack        hold/func/FF: -0.00061 ns, scan_in[9] to
                     scan_in_stage[9]$_DFF_P_/SI
  FAIL  drc          rule/V6.S.1-2-3: 24401 of 'Min. spacing between V6 :
                     45nm' (the top's M6 to M7 via arrays)
  ERROR gatesim, equiv, rtl, structure, crossings, power, ir:
                     Cannot add cell `\scan_chain0_end' because a signal
                     with the same name was already created

The last is a fault of our scan stitcher: at the top, where a chain ends in
a port flop, it names the end inverter and its output net alike, and the
netlist reader refuses the pair. The partitions end their chains on their
ports and have no such net. The same pair is what the parasitics check
could not match. Seven checks therefore did not run on the top. The via
spacing needs a wider ``-cut_pitch`` on the top grid's M6 to M7
connection. Every miss is listed in ``signoff/pending``; the excerpt is in
``runs/excerpts/readout_top_signoff.txt``.

An ECO trial on the routed top (slew repair with a 20% margin, hold
repair, incremental global route and a detailed route of the 2,048 nets of
changed or moved cells) routed clean and met hold (+11.2 ps), but left
setup at -17.3 ps and the worst slew at 471 ps, where the new routes went
round the crowded corner. It is not in the flow.

