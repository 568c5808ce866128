Run 17: the C0 top, its clock leaves lifted in steps of about 10 ps
===================================================================

C0's top is B1's top RTL laid out afresh around run 16's C0 slices and
A0's formatter, at A0's outline, pins, floorplan and settings. Its own
hooks stand in ``flow/c0/readout_top``: the top's chains 14 and 15 are
stitched again by clock leaf behind the tree, and the clock leaves are
lifted to the partitions' flops by a cell chosen for each leaf, where A0
added one ``BUFx4`` (about 25 ps) at a time. The top went to GDS and views
with::

    make c0-synth-readout_top c0-final-readout_top c0-views-readout_top

Synthesis gave 13,897 cells (A0: 14,055). On four threads placement took
about 2 minutes, the tree and global routing 1 each, detailed routing
with the ECO 15, and fill, final report and GDS 1. A second build from
the same netlist, started again at placement, gave the same DEF, GDS,
netlist, SPEF, LEF and Liberty views byte for byte.

Cause
-----

A0's top lifts each early leaf on the global routes by one buffer at a
time, to 30 ps under the partitions' flops, and on the routed wires by as
many buffers as its shortfall takes at 25 ps each. Neighbouring leaves
thus end up a buffer apart, and its chains, stitched by location before
the tree, cross from leaf to leaf: the layout on record has 7,746 hold
cells, 4,224 of them on scan inputs, and the lift's own 344 buffers.

The lift
--------

A lift cell is one of 18 masters (``BUFx2``, ``BUFx4`` and ``HB1xp67`` to
``HB4xp67`` in SL, L and R). Put ahead of every leaf of A0's top at once
on its global routes, they added 13.8 to 89.1 ps at SS (medians over the
331 leaves), no more than 10 ps apart up to about 70 ps. A leaf's own
figure strayed from the median by 4 to 6 ps, so every master is tried on
the leaf itself: all the leaves' cells are swapped to one master, the
timing is read once, and so on through the list, and each leaf keeps the
master that brings its mean arrival nearest the aim. The delay is read
from the cell's input to the leaf's flops, so that a net above, which a
new cell leaves without its routed wire until the round ends, does not
count. A leaf within 5 ps of the aim is left alone, and a cell that the
leaf is better without is removed once the round's choices are made
(removed at once on the routed wires, the removals left one leaf reading
600 ps, 145 ps past the others, for the rest of the round). The net above
it is then routed again: the first try left its old wire in place, which
touched other nets (``RCX-0572``), and the extraction stopped.

On the global routes a branch of the tree whose leaves all lie 20 ps or
more short takes one cell first, chosen so that its least short leaf does
not pass the aim. On the routed wires only the leaves are lifted, in two
rounds that add and remove and a third that only chooses masters again.

We judged the lift on release 1.0's top, with A0's ``4_cts.odb`` and the
flow's own global-route settings in a scratch session, against A0's hook
on the same database (aim 468.6 ps, 30 ps under the partitions' flops):

=============================================== ============== ==============
global routes, A0's tree                        A0's lift      C0's lift
=============================================== ============== ==============
cells of the lift                               41             59 (5 on
                                                               branches)
core_clk leaves more than 5 ps under the aim    32 of 288      5
earliest leaf against the aim                   -14.8 ps       -7.5 ps
spread of the leaves below aim + 5 ps (sigma)   7.2 ps         3.1 ps
core_clk leaves within 5 ps of the aim          50             104
cfg_clk leaves within 5 ps of the aim           29 of 43       29
=============================================== ============== ==============

The setup slack at global route was +75.4 ps against A0's +99.3 ps: the
repair's sizing pass put two more buffers on the path from
``u_reg_block.start`` to the configuration gate's enable.

On the routed wires of that same database, with an earlier state of the
lift (the leaves alone on the global routes as well, 71 cells there, and
two rounds on the routed wires), the lift took 320 cells against A0's 344, and every leaf had one cell at
most (A0: 60 leaves with two or more). Against the partitions' mean,
core_clk leaves lay between -5.9 and +10.9 ps (A0: -13.8 to +13.9 ps),
271 of 288 within 5 ps (A0: 131), sigma 2.6 ps (7.1), and all 43
cfg_clk leaves within 5 ps (A0: 14), sigma 1.4 ps (6.8).

The C0 top's tree
-----------------

The tree builder gave C0's top 345 leaves on core_clk and 40 on cfg_clk,
against 288 and 43 in A0. The chains were stitched again behind it::

    Scan leaves: chain scan_in[15] to scan_out[15] on cfg_clk, 318 flops, 37 hops change leaf (146 before), hops 861 um (874 before)
    Scan leaves: chain scan_in[14] to scan_out[14] on core_clk, 5485 flops, 343 hops change leaf (3592 before), hops 15110 um (26299 before)
    Scan leaves: bands of 10.0 um, 86 repeaters of the old hops removed

``make c0-check-floorplan-readout_top`` reads the database after the
tree and passed (55 items: two chains of the top's own flops, 14 through
the partitions, every scan flop on a chain). The scan shift simulation
(``make c0-scan-readout_top``) passed on the routed top, with C0's routed
slices and A0's formatter under it: 16 of 16 chains, 36,144 scan flops,
5,487 and 320 flops in chains 14 and 15, each length equal to its flop
count.

On the extracted wires before the lift the top's core_clk registers stood
at 428.5 ps mean (407.6 to 442.7 ps) against the partitions' 455.4 ps, so
every leaf was short, by 27 ps on average. After the three rounds::

    ECO after the clock rounds: core_clk registers from 449.2 to 463.2 ps, mean 455.6, partitions' flops 455.6
    ECO after the clock rounds: cfg_clk registers from 451.7 to 458.0 ps, mean 454.8, partitions' flops 455.6

and 338 of 345 core_clk leaves and all 40 cfg_clk leaves lay within 5 ps
of the aim. One cell a leaf then took 390 cells, 5 of them on branches
from the global routes: 46 more than A0's 344, because every one of the
C0 tree's 385 leaves was short.

We tried to lift the branches on the routed wires too, in rounds of their
own before the leaves' (once with the branches chosen again alongside the
leaves, once with them chosen again in a round of their own on the routed
wires). That took the lift to 138 cells, but two branches of 34 and 11
leaves ended with the fastest cell and their leaves 18 to 39 ps past the
aim, which no leaf's own cell can take back, and the core_clk registers
came out at 464.5 ps mean against 455.5 ps (447.7 to 495.2 ps). We did
not find why those two branches came out late, and kept the leaves'
rounds alone.

Results against A0
------------------

A0's figures are release 1.0's. Hold cells by class are from
``scripts/hold_classes.tcl`` (``make c0-hold-classes-readout_top``, A0's
from run 12), sign-off's from ``signoff run signoff/readout_top_c0.toml
--only slack,clocks,placement``, which passed its three checks (36, 13
and 4 items), the others from the flow's final report and route logs.

=========================================== ================= =================
figure                                      A0                C0
=========================================== ================= =================
cells after routing (the top's own)         27,318            22,949
hold cells                                  7,746             3,646
  on scan inputs                            4,224             297
  on input ports                            2,175             2,167
  on partition pins                         473               329
  between registers                         822               838
  on output ports                           52                15
cells of the lift                           344               390
setup at SS (sign-off)                      +92.7 ps          +84.5 ps
hold at FF (sign-off)                       +8.2 ps           +10.7 ps
clock skew (sign-off)                       34.5 ps           20.6 ps
clock-pin slew at TT (limit 60 ps)          31.7 ps           30.7 ps
global routes: edges over capacity          1,120 by 1,420    1,466 by 1,728
                                            tracks            tracks
router markers                              0                 0
=========================================== ================= =================

The worst setup ends are the stream port's clock-gate enables
(``dma_tready`` to ``u_dma_stage.u_fifo.g_entry[1].u_gate.u_icg/ENA``,
+88.3 ps), the worst hold ends scan hops from spare flops and from
``byte_step[1]`` into ``u_formatter_stage.seg_error`` (+10.6 ps).

Balance
-------

Sign-off's port skew check gives the mean arrival at the registers on
``core_clk``:

====== ========== ========== ==========
corner A0         C0         C0 - A0
====== ========== ========== ==========
SS     433.3 ps   432.6 ps   -0.7 ps
TT     321.5 ps   319.0 ps   -2.5 ps
FF     258.1 ps   254.0 ps   -4.1 ps
====== ========== ========== ==========

C0 holds A0's latency within 3 ps at SS and TT and comes out 4.1 ps early
at FF, while its slices' flops arrive 3 to 4 ps later than A0's (run 16).
The flow balances at SS only (the partitions' mean on the extracted
wires, 455.6 ps against A0's 454.6 ps), so the FF figure follows from the
cells the tree and the lift chose there. An early mean costs the port
inputs setup and gives their hold room. A mean more than about 6 ps late
at FF would fail hold on the memory read-data inputs of a chip balanced
to A0, since those inputs keep 6 ps of margin.

Sign-off and the project's checks
---------------------------------

The whole sign-off of ``readout_top_c0`` then ran on this layout, with
run 16's C0 slices and A0's formatter, with ``--record``, which gave SIGNOFF PASS (29 checks), and with
``--release`` into a folder of its own, which gave SIGNOFF PASS with the
release bars (30 checks, the record check included)::

    PASS  power        4 of 4 items passed, 1180 s
    PASS  ir           2 of 2 items passed, 1569 s
    PASS  mutants      2 of 2 items passed, 2190 s
    PASS  drc          3 of 3 items passed, 5530 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS readout_top_c0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS readout_top_c0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures: setup +84.5 ps at SS, hold +10.7 ps, static drop 1.74% on VDD
and 1.47% on VSS from the bumps (A0: 1.74% and 1.48%), power of the top
with its partitions 107.2 mW against the goal of 115 mW (A0: 127.9 mW),
the top's own placed cells 22,949 against the goal of 24,500, mutants
28 of 30 and 18 of 20 in control logic and coverage 99.8% of lines and 99.4% of branches.

C0's own checks passed on the top: the chain check after the tree (55
items), equivalence of the final netlist with C0's RTL, the scan shift
through all 16 chains, the reset check on RTL and netlist, the layout
report (18 items: 72.11% routed, SLVT 2.49%, channels 11.976 um, spares
2.73% within 23.47 um), the clock report (core_clk 451.6 to 508.9 ps at
SS, 57.4 ps of skew across the levels, against A0's 63.0; SRAM pins and
gate outputs within the limit at TT) and flat timing across the levels
(setup +36.9 ps at SS, hold +8.9 ps at FF, both modes; A0 +45.0 and
+8.2 ps).

Open
----

- The lift took 390 cells, 46 more than A0's 344, since C0's tree has
  385 leaves and all of them were short on the routed wires. Lifting the
  branches on the routed wires (above) was not made to work.
- C0's mean arrival at FF is 4.1 ps before A0's. Whether the integration
  notes should give C0's own latency is left to them.
- The routed figures on release 1.0's database are from the earlier
  state of the lift named there, and were not taken again with the
  procedures as they stand.
