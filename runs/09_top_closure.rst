Run 09: the top's sign-off misses worked off
============================================

Run 08 left the top with four kinds of sign-off miss and two failing
checks of our own. This run changes the top's layout flow only; the RTL,
the constraints and the partitions' layouts are as in run 08 (the
partitions' clock-tree and global-route databases and final DEFs came out
with the same SHA-256 hashes when their stages ran again). Each row names
what the row before it showed; all are ``make final-readout_top``.

=== ============================================ ===================================================
try what changed                                 result
=== ============================================ ===================================================
1   scan end nets named apart; V6 cut pitch      global routing: 85 core_clk and 23 cfg_clk
    0.078 um on the top grid's rail to M7        buffers lifted the early leaves to the
    stack; slices' pitch snapped to the M5       partitions' flops (436.5 ps mean on the global
    tracks; early clock leaves lifted on the     routes); the stock repair had already added
    global routes; slew repaired with a 25%      4,439 hold buffers before the lift and stopped
    margin, hold with 18 ps                      at its buffer limit. Under ``make -j4`` the
                                                 route stage's steps also ran side by side, so
                                                 this try was not finished
2   stock repair on the global routes skipped,   24,429 cells; setup +79.2 ps and hold -0.4 ps
    the top's hook repairs after the lift; the   (``scan_in[10]``) in the flow's final report;
    stock flow's make one job at a time          15 pins over the slew limit, up to 435 ps
3   a last slew repair at global route; an ECO   the ECO's extraction for timing alone saw 8
    after the second detailed route (hold with   slew misses where the final report then read
    12 ps of margin, slew), on extracted wires   14, up to 439 ps; hold +18.1 ps
4   the ECO reads its parasitics as the final    slew misses 11 before the ECO, then 12, 14 and
    report does (extraction written to SPEF      13 after three rounds: the buffers that it adds
    and read back), slew with a 10% margin, up   are routed round the same crowded part of the
    to three rounds                              channel
5   the ECO stops after a round that does not    12 pins over the slew limit and one over its
    lower the count of slew misses               capacitance limit in the flow's final report;
                                                 sign-off read the same 12 at SS, worst 558 ps
                                                 at ``load_slew9577/A``, driven by an
                                                 ``HB1xp67`` that setup repair had put in as a
                                                 buffer; setup and hold passed at every corner
6   later rounds give the buffers that drive a   the first round swapped none (its new buffers
    net over 90% of the slew limit a BUFx8 of    were not routed yet) and the stop rule ended
    their flavour                                the ECO there, before any swap
7   the stop rule judges only the swap rounds    round 2 swapped 15 buffers and routed 30 nets
                                                 again: no pin over the slew or capacitance
                                                 limit, setup +82.6 ps, hold +18.1 ps, 27,124
                                                 cells, no router marker. Sign-off passed
                                                 slack, electrical, parasitics and the netlist
                                                 checks that could not run before, but read a
                                                 static drop of 4.73% on VDD and 4.96% on VSS
                                                 (limit 2%) in the middle of the formatter
8   each rail's M8 straps 10 um apart and its    the tree came out different (the partitions'
    M9 straps 20 um apart, in place of 40 um     flops at 486 ps mean on the global routes,
                                                 against 437), setup -33 ps at global route
                                                 from ``u_bank0/line_data[18]``, +78.7 ps
                                                 routed; the ECO left 3 pins over the slew
                                                 limit, one at 828 ps behind an ``AO332x1``
                                                 that drives a long net
9   the ECO's swaps also take logic drivers to   1 pin over the slew limit in the flow's final
    the strongest drive of their kind            report (348.7 ps at ``load_slew10966/A``, on
                                                 a net that slice 0's output pin drives, which
                                                 the top cannot make stronger); setup +78.7 ps,
                                                 hold +17.9 ps; 28,346 cells in the top; no
                                                 router marker. The layout on record
=== ============================================ ===================================================

Clock leaves. The tree is balanced after it is built, on placement
estimates, where the top's registers read 424 to 451 ps at SS; routed, the
same tree gave them 365 to 426 ps, while the partitions' flops stood up to
472 ps. On the global routes the top's leaves and the partitions' pins
both read about 40 to 75 ps later than routed, but close to each other, so
the lift is done there: every leaf of the top's registers that arrives more
than 15 ps before the mean of the partitions' flops gets a buffer ahead of
its driver, until it is within 15 ps.

Slew. The pins over the limit are the ends of nets that cross the channel
between the slices' row and the formatter, mostly from slice 0's line data
towards the pair ORs near slice 1, and from the pass-control logic west of
the formatter. Their drivers and loads are 27 to 95 um apart, and their
routes 130 to 224 um long: the detailed router takes them round the most
crowded part of the channel, where global routing also read its tightest
area (133% of what detailed routing can fill, at the formatter's
south-west corner). Global routing does not see those detours, so neither
repair at global route does. Slew repair in the ECO added buffers whose
nets were routed round the same crowd; what cleared them was a stronger
driver (BUFx8 for buffers, the strongest drive of its kind for a logic cell)
in place of the weak cells that setup repair had left on those nets, one
of them an ``HB1xp67``. A net that a partition's output pin drives has
no driver at the top to swap.

Hold. Every input port needs about 45 ps of delay at FF, and more at SS,
before its register: its minimum input delay of 0 counts from the
reference register's early clock, and the capture register's late clock,
the uncertainty and the hold time come on top. The 660 or so input
endpoints (512 of them memory read data) take most of the top's hold
buffers: 5,354 at global route and 2,684 in the ECO.

The project's own checks of try 9:

===================================== ============================================
check                                 result
===================================== ============================================
scan shift, all 16 chains             pass (2,269 flops in each slice chain,
                                      1,547 and 1,546 through the formatter,
                                      5,472 and 320 in the top's own)
reset check, final netlists           pass, 19 control outputs
flat timing, all levels linked        setup +42.5 ps at SS (in the top), hold
                                      +28.3 ps at SS and +3.6 ps at FF (in the
                                      top), both modes
clock report, all levels at SS        core_clk 418.9 to 499.9 ps, skew 81.0 ps;
                                      cfg_clk 445.8 to 460.0 ps, skew 14.3 ps
layout report                         pass: SLVT 1.37%, utilization 73.61%,
                                      channels at most 11.976 um, spares 2.21%
                                      within 23.47 um, layers and pin sides
===================================== ============================================

Both partitions' stages ran again with the top's, and wrote the same
final DEFs, but new GDS files, so both were signed off again on them
(``signoff run signoff/LEVEL.toml --record``): SIGNOFF PASS, with the same
figures as run 07.

The top's whole sign-off of try 9 (``signoff run signoff/readout_top.toml
--record``, about 100 minutes on six cores, most of it in DRC) ended in
SIGNOFF FAIL with 27 checks passed. Parasitics, slack (setup +73.6 ps,
hold +16.7 ps over every corner and mode), DRC (no marker; the V6 spacing
is met), gate simulation, equivalence, power (128.3 mW, the partitions
counted with their own runs' power), rtl, structure and crossings, which
had failed or could not run in run 08, passed, and so did LVS, mutants
(90% of the draw, 85% of the control draw), routing, clocks and the
levels check. What failed::

  FAIL  electrical   slew/func/SS: 1 pins over; worst load_slew10966/A
                     0.3649 ns (at most 0.32), the same in shift mode
  FAIL  ir           drop/VDD: 2.2911 % (at most 2), 16 mV at u_formatter
                     (192.93, 225.081); drop/VSS: 2.2364 %

The worst node is the formatter's own node at its centre: the drop
report lists each partition at one node at its centre (the slices read
0.2% to 0.35% there). How sign-off spreads a partition's 21 to 25 mW over
the top's grid at that node was not looked into. The partitions' own
drops (0.52% in the formatter) come on top. Both misses are listed in
``signoff/pending``; the whole excerpt is in
``runs/excerpts/readout_top_signoff.txt``. The flow's own final report
read no slew miss on try 7 and one (348.7 ps) on try 9, so the flow sees
this pin as sign-off does.

A trial after the run, on try 9's routed database and outside the flow,
put a BUFx8 beside slice 0's ``line_data[249]`` pin, 0.6 um above the
slice's edge, and routed the two nets again: the flow's view then had no
pin over the slew or capacitance limit, hold +17.9 ps and setup +78.7 ps,
and the router no marker. The same step inside the ECO's rounds, with the
buffer placed at the pin's centre and left to legalisation, ended the
second round's detailed route with 5 markers, and the extraction stopped
on 10 nets that touch others (``RCX-0577``). It is not in the flow.
