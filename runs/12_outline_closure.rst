Run 12: every level at the specification's outline, hold repaired on the routed wires
=====================================================================================

The specification now bounds each level's die area: the outline that its
starting utilization gives, 52% in the slice and 54% in the formatter.
Runs 10 and 11 kept the first outlines, in which the slice started at
55.9% and the formatter at 49.8% (measured here on the database that
enters global placement, ``3_2_place_iop``). This run sizes both
partitions from that measurement, rebuilds the top around them, and
mends the hold cost and the clock reference that a review of runs 10
and 11 found. The RTL is as frozen at ``61f0b50``. Each try is ``make
final-LEVEL`` in the working build.

Outlines
--------

The layout report gained a check of the starting utilization (the
``start`` group, on ``build/LEVEL/stages/3_2_place_iop.def``), which
fails outside 51 to 53% in the slice and 53 to 55% in the formatter; it
fails on the synthetic cases at 9% and 93%. The SRAM stacks keep the
heights, and the widths follow from the area that enters placement.

=============== =========================== ============ ============ =============
level           entering placement          at start     outline      die area
=============== =========================== ============ ============ =============
``bank_slice``  3,935 um2 of cells, 57 um2  51.86%       91.8 x       16,210 um2
                of taps, 4,213 um2 of SRAM               176.6 um
``formatter``   1,952 um2, 40 um2,          54.03%       194.4 x      9,920 um2
                3,112 um2                                51.0 um
``readout_top``                                          412.0 x      109,911 um2
                                                         266.8 um
=============== =========================== ============ ============ =============

The top keeps its floorplan script: four slices with 11.976 um
channels, the formatter above slices 1 and 2 centred on an M7 strap
pair, the port bands, 1.54:1. The bump map is written again from the
top's placed DEF (``scripts/bump_sources.py``, which gives the old map
back on the old floorplan): a column of each rail over the formatter's
middle, now at 208.27 um.

Hold at the cause
-----------------

``make hold-classes-LEVEL`` (``scripts/hold_classes.tcl``) sorts a
routed level's hold cells by the endpoint that they delay. On the run
10 layouts, from sign-off's netlists and typical parasitics:

=============== ============== ============= ============= =============
class           slice          formatter     top           cause
=============== ============== ============= ============= =============
scan inputs     1,707          228           4,524         margin
port inputs     92             447           1,757         budget reference
SRAM inputs     481            343                         SRAM hold
registers       38             37            2,298         margin, lifts
partition pins                               217           lifts
all             2,318          1,055         8,796
=============== ============== ============= ============= =============

Hold was repaired on the global routes, with 10 ps of margin in the
partitions (the stock repair and the hook both did) and 18 ps at the
top, because hold moved by up to 18 ps from the global routes to the
routed wires. The flow's don't-use list does not bar the HB delay cells
behind the clock tree (``flow/route.mk`` frees them), so the repair was
already inserting them: 8,309 HB1xp67, 793 HB2xp67, 965 HB3xp67 and 495
HB4xp67 at the top. The count came from the margin instead. On the top's
global routes, with the clock as built, scan hops had 9.6 ps of hold
slack at the median: 1,882 of them lay under 12 ps and 54 under 0, so
the margin alone put a cell on most of them. Port inputs are another
matter: each needs about 45 to 55 ps at FF, because its minimum input
delay of 0 ps counts from the reference register's early clock (5%
derate, no common path credit) while the capture register sees its late
clock, the 8 ps uncertainty and its hold time. No margin removes that,
and the repair meets it with HB3xp67 and HB4xp67 cells.

Hold is now repaired once, at every level, in the ECO after detailed
routing, on the extracted wires as the final report reads them, with
6 ps of margin (flat timing read hold inside a block 4 to 6 ps worse
than the block alone). The stock repair on the global routes is skipped
in the partitions as at the top. The top's clock leaves are lifted on
the routed wires before that repair (next section).

=============== ===================== ===================== =====================
class           slice                 formatter             top
=============== ===================== ===================== =====================
scan inputs     1,707 to 824          228 to 234            4,524 to 4,224
port inputs     92 to 52              447 to 350            1,757 to 2,175
SRAM inputs     481 to 326            343 to 313
registers       38 to 0               37 to 21              2,298 to 822
partition pins                                              217 to 473
port outputs                                                0 to 52
all             2,318 to 1,202        1,055 to 918          8,796 to 7,746
area            138 to 73 um2         64 to 58 um2          574 to 488 um2
power (TT)      251 to 321 uW         526 to 530 uW         401 to 296 uW
=============== ===================== ===================== =====================

Power is the timer's at TT with its default activity (inputs toggling at
a tenth of the clock), so it ranks the classes and says little of the
workload. Over the six partition instances and the top the hold cells
fell from 19,123 to 13,472. The top routes 27,318 cells (27,999 in run
10), the slice 23,810 (24,831 on its first layout at the new outline).

The top's scan class stays large, and varies from try to try: 1,888 on
try 4, 4,224 on the layout on record. Its chains are stitched by
location before the tree is built, so many hops cross from one leaf to
another, and the lift of single leaves by one buffer (about 25 ps) on
the routed wires sets neighbouring leaves apart. Try 4 lifted 148
leaves and try 5 (the layout on record) 303. Stitching the chains
after the tree, or lifting by smaller steps, was not tried.

Clock reference and skew
------------------------

The top's own run counts the port budgets from its registers' mean
arrival, flat timing from the mean over every level. In run 10 these
were 390.5 and 422.4 ps at SS, so the top's registers stood 32 ps before
the partitions' flops. The lift on the global routes read the trunk to
the partitions' pins 40 to 60 ps slower than routed, and the top's own
leaves less so: lifted all the way there, the top's registers came out
32 ps early (run 10) or 22 ps late (try 3) once routed. The lift on the
global routes now aims 30 ps under the partitions' flops, and the ECO
lifts each leaf on the extracted wires by as many buffers as its
shortfall takes at 25 ps a buffer (``ECO before`` and ``after the clock
rounds`` in the route log):

=== ========================== ===================== ================== ==========
try top registers, routed      after the lift        partitions' flops  hold cells
=== ========================== ===================== ================== ==========
2   450.5 mean                 455.0                 457.1              5,954
4   453.9 mean (430 to 470)    466.0 (454 to 486)    464.1              4,383
5   434.2 mean (403 to 454)    456.8 (441 to 470)    454.6              7,746
=== ========================== ===================== ================== ==========

Try 1 lifted at 20 ps a buffer and overshot (474.6 to 488.3 against
479.0); try 3 was stopped, since its lift on the global routes had put
the top 22 ps late, which the ECO cannot take back. Try 6 is try 5 with
two more driver swap rounds (below), and is the layout on record. Its clock report across all levels reads 63.0 ps of skew on
``core_clk`` (444.1 to 507.1 ps at SS, insertion limit 595 ps), against
88.2 ps in run 10, and 33.4 ps on ``cfg_clk``. The latest sink is the
formatter flop that the ECO gave a buffer of its own for clock slew
(below); without it the spread would be about 46 ps. Flat timing now
reads setup +45.0 ps at SS and hold +8.2 ps at FF (run 10: +7.7 and
+2.6 ps), since the two references agree.

Sign-off misses met on the way
------------------------------

The slice's first sign-off at the new outline read 14 pins of the
``scan_en`` tree at 338 ps at SS (limit 320 ps), where the ECO had seen
none: the functional constraints hold ``scan_en`` at 0, and the timer
then gives its nets no slew. The ECO now repairs and counts slew with
``scan_en`` free. The formatter's first sign-off read 93.6 ps of clock
slew at TT (limit 60 ps) at ``u_merge.next_ts[15]``, which the tree had
hung on a leaf buffer 57 um away. The ECO now puts a BUFx4 among the
pins of a leaf net that read over 70 ps at SS. That buffer puts the
flop 50 ps after the formatter's mean; moving the pin to a nearer leaf
of the same gated clock would not, and was not tried.

The top's sign-off of try 5 read two pins over the slew limit at SS
(474 ps at ``_19004_/A``, at the end of a 75 um wire from a BUFx2
``rebuffer1820``), where the flow had left three after its two driver
swap rounds (6 and then 3 pins over). Each round's routing moves other
nets, so the ECO now runs up to four swap rounds while the count falls:
the fifth round of try 6 left none.

Reproducible GDS
----------------

Two merges of the slice's ``final.def``, 2 s apart, differed only in
the BGNLIB record and the 188 BGNSTR records: the write time. The final
GDS is now written once more without dates (``scripts/gds_stamp.py``),
read back and compared by KLayout (cells, instances and shapes, and an
XOR of 35 of 35 layers for the slice and 45 of 45 for the top), and both
merges then gave one hash.

The top's M8 and M9 pitch (run 09, try 8), whose small change grew the
clock tree and added 1,400 cells at global route, was read again: the
M7 pads of the V7 vias lie within the M7 straps, M8 and M9 carry no
signal routing (``MAX_ROUTING_LAYER`` M7), the layer adjustments and the
M7 strap plan do not follow them, and the pins stay on M4 and M5. What
stays open is that the partitions' views changed at the same time and
that the top had not been run twice on the same inputs. This run shows
how far the top moves on small input changes: one clock buffer added in
the formatter took the top from 4,383 to 7,746 hold cells between tries
4 and 5.

Sign-off of the layouts on record
---------------------------------

``signoff run signoff/LEVEL.toml --record`` in the working build
(excerpts in ``runs/excerpts``):

=============== ================= ================= =================
figure          slice             formatter         top
=============== ================= ================= =================
verdict         SIGNOFF PASS, 28  SIGNOFF PASS, 28  SIGNOFF PASS, 29
setup at SS     +45.7 ps          +96.8 ps          +92.7 ps
hold at FF      +9.2 ps           +9.0 ps           +8.2 ps
static drop     0.19% / 0.17%     0.28% / 0.31%     1.74% / 1.48%
power (TT)      24.7 mW           20.9 mW           127.9 mW
mutants         29/30, 19/20      27/30, 19/20      28/30, 18/20
coverage        100% lines and    100% and 100%     99.8% and 99.4%
                branches
=============== ================= ================= =================

The project's own checks on these layouts: scan shift through all 16
chains (36,111 scan flops), the reset check on RTL and netlists, the
layout report at every level (channels 11.976 um, spares 2.42%, 2.36%
and 2.49% within 27.5, 20.6 and 23.5 um, SLVT at most 2.5%), the clock
report and flat timing, all passing.
