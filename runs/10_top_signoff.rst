Run 10: static drop on the bumps, the last slew pin and flat setup
==================================================================

Run 09 left the top with two sign-off misses (one pin over the slew limit,
2.29% of static drop at the formatter against the top's 2%). This run
changes the top's floorplan, its ECO and the sign-off's supply model, and
the testbench; the RTL, the constraints and the partitions' layouts are
as in run 09. Each try is ``make final-readout_top``.

=== ============================================ ===================================================
try what changed                                 result
=== ============================================ ===================================================
1   the formatter centred on the pair of M7      setup -7.5 ps at global route; routed, the flow
    straps nearest the middle of slices 1 and    read setup +29.3 ps, hold +15.0 ps and no pin
    2 (4.55 um east); the ECO buffers partition  over the slew limit, so the pin round had no work.
    pins over 90% of the slew limit, in a        Sign-off (slack, electrical, parasitics and ir
    round of its own after the swaps             alone): setup +17.7 ps, hold +14.4 ps, no slew
                                                 miss, drop 1.27% over the M9 straps. Flat timing
                                                 missed setup by 14.1 ps at 3 port paths
2   the ECO takes out hold buffers that paths    3 hold buffers out; the flow read setup +53.8 ps,
    under 50 ps of setup slack no longer need    hold +15.0 ps, 27,999 cells in the top; sign-off
                                                 +39.5 ps and +14.4 ps; flat timing +7.7 ps setup
                                                 at SS and +2.6 ps hold at FF. The layout on
                                                 record
=== ============================================ ===================================================

Static drop. Sign-off links each partition's whole current to the middle
of each of its M6 supply pins. The formatter's middle lay 6.8 um from the
nearest VDD strap on M7 and 3.5 um from the next, so its 30 mA ran along
0.29 um pins (1.3 ohm a micron) first. Moving the formatter in a scratch
copy of run 09's database and building the grid again took the drop from
2.29% to 1.07% on VDD and from 2.24% to 1.29% on VSS; the floorplan now
centres the formatter on the strap pair nearest the middle, and try 1
read 1.27%.

Those figures feed the grid over the whole length of its 19 M9 straps.
The architecture feeds it from bumps 40 um apart on each rail, so the
sign-off configuration now names the bumps (``scripts/bump_sources.py``).
On try 2's layout, one point a bump read 2.33% on VDD and 2.94% on VSS
(``--only ir``, bumps checkered from x = 20.54 um), and a trial with a
column of each rail over the formatter 3.12% and 1.92%. The formatter's
whole current stands at one point there, and the M9 strap carries it to
the nearest bump on 1.6 um of width; the deck allows no M8 or M9 strap
wider than 2 um. A bump is a pad, not a point: with each 16 um pad
feeding its strap along 16 um (points 1.6 um apart), the same two maps
read 2.20% and 1.60%, and 1.44% and 1.78%. The map on record is the
second, with a column of each rail over the formatter's middle, and
the integration notes (Hand-off views) state it for the chip.

Slew. Neither try had a pin over the slew limit after the swap rounds,
so the pin buffering round has not yet run in the flow. Run in a scratch
session on run 09's routed database, it put one BUFx8 0.6 um above slice
0's ``line_data[249]`` pin and left no pin over the slew limit, with
setup and hold as before (+78.7 ps, +17.9 ps).

Setup in flat timing. The flat check takes the port budgets from the mean
clock arrival over the registers of every level, 422.4 ps at SS, where
the top's own view takes it from its own registers, 390.5 ps. Port paths
therefore read 32 ps lower flat. On try 1 the worst were ``core_rst_n``
into the read-address stages' ``may_send`` and ``mem1_arready`` into a
stage count, which carried hold buffers that the routed wires no longer
needed (41.6 ps of hold slack behind 135 ps of buffers at SS). The ECO
now takes such a buffer out while the hold slack through it, less its
delay, stays above its 12 ps margin.

Testbench. The bench gained a pass that holds the announcement queues
full, heads that differ only in their high timestamp halves, floors on
the stream utilization and a pass of per-channel blocks, and the abort
run no longer waits on idle cycles that need not come. Both partitions
were signed off again on their run 09 layouts with the new bench
(``signoff run signoff/LEVEL.toml --record``): SIGNOFF PASS, mutants 27
of 30 and 19 of 20 in both, every other figure as in run 09.

The project's own checks of try 2:

===================================== ============================================
check                                 result
===================================== ============================================
scan shift, all 16 chains             pass, 36,113 scan flops on the chains
reset check, final netlist            pass, 19 control outputs
flat timing, all levels linked        setup +7.7 ps at SS (in the top), hold
                                      +27.4 ps at SS and +2.6 ps at FF (in the
                                      top), both modes
clock report, all levels at SS        core_clk 363.6 to 451.8 ps, skew 88.2 ps;
                                      cfg_clk 380.5 to 411.7 ps, skew 31.1 ps
layout report                         pass: SLVT 0.80%, utilization 73.57%,
                                      channels at most 11.976 um, spares 2.23%
                                      within 23.47 um, layers and pin sides
===================================== ============================================

The flat check and the clock report read try 2's netlist and parasitics
from a sign-off run of slack, electrical, parasitics and ir alone.

The top's whole sign-off on try 2's layout, with the bump map
(``signoff run signoff/readout_top.toml --record`` at commit ``0e3a691``,
about 100 minutes on six cores, most of it in DRC), ended in SIGNOFF PASS
with 29 checks passed: slack (setup +39.5 ps at SS, hold +14.4 ps at FF,
both modes), electrical (no pin over a limit), static drop 1.37% on VDD
and 1.77% on VSS, both at the formatter's node, power 127.9 mW, DRC, LVS,
the routing trace, gate simulation, equivalence, mutants (27 of 30, and
18 of 20 in control logic), coverage and the levels check among them. The
excerpt is in ``runs/excerpts/readout_top_signoff.txt``. The five
surviving mutants at the top are those that README.rst lists.
