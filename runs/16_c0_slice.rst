Run 16: the C0 bank slice to GDS
=================================

C0's slice is B1's RTL with a clock gate (``ICGx5``) in front of each
256x128 SRAM, enabled by the SRAM's chip enable. It is laid out afresh at
A0's outline, pins, grid and flow settings, with C0's own hooks for the
SRAM gates and the scan chains (Tools, C0 layout). From the patched
sources of ``make c0`` it went to GDS and views with::

    make c0-synth-bank_slice c0-final-bank_slice c0-views-bank_slice

Synthesis took 11 s, placement 74 s, the clock tree, routing and GDS 3
minutes and the three views 25 s, on four threads. A second build from the
same netlist into a folder of its own gave every DEF, GDS, netlist, SPEF
and view byte for byte the same.

The SRAM gates
--------------

The placement hook fixed each gate on the free site nearest its SRAM's
clock pin, 1.77 to 1.82 um away. On the first try the tree builder rooted
a tree of its own behind each gate, a ``BUFx12`` between gate and SRAM,
and the check behind the tree stopped the run::

    [WARNING FLW-0947] SRAM clock: u_desc_fetch.u_desc_ram.u_ram/clk is driven by BUFx12_ASAP7_75t_L, not by its clock gate
    Error: cts.tcl, 90 SRAM clock: 3 SRAM clock pins not right behind a clock gate

We tried two ways round it on the placed database. Building trees only on
named nets (every clock net but the three behind the SRAM gates) built
each gated net's tree apart from the rest, and the registers came out
192 ps apart. Holding the three nets as they are (``dont_touch``) while the
tree is built left the builder to balance each SRAM pin through its gate,
with the delay ahead of it. We kept the second. On the routed wires the
SRAM clock pins arrive 5.3 to 6.0 ps after the flops' mean at SS, where
A0's, each on a leaf buffer, were 4.1 ps before to 0.4 ps after it.

The gates' enables have room: at SS the descriptor SRAM's gate has 275.6 ps
of setup slack on ``ENA`` (from ``r_data_q[111]``) and the return-buffer
SRAMs' gates 461.7 ps (from ``credit_q``), so no enable is registered a
cycle earlier.

Chains by clock leaf
--------------------

The hook behind the tree traced the three chains that placement had
stitched by location, took their 6,806 flops off them, ordered the flops
leaf by leaf along bands of 10 um and cut that order into three chains
again. The leaves' median height was under 10 um, so the bands took the
lower bound. The 43 repeaters that had stood only on old scan hops went::

    Scan leaves: chain scan_in[0] to scan_out[0] on core_clk, 2269 flops, 122 hops change leaf (1807 before), hops 4446 um (5188 before)
    Scan leaves: chain scan_in[1] to scan_out[1] on core_clk, 2269 flops, 132 hops change leaf (1550 before), hops 6832 um (4982 before)
    Scan leaves: chain scan_in[2] to scan_out[2] on core_clk, 2268 flops, 132 hops change leaf (1420 before), hops 6808 um (4590 before)

Hops that change leaf fell from 4,777 to 386, and the hold cells on scan
inputs from 824 to 114. The hops are 23% longer in all (18,086 against
14,760 um), since a leaf's flops are often spread among those of other
leaves, and above all those of a gated leaf.

``make c0-check-floorplan-bank_slice`` reads the database after the tree
and passed (25 items, three chains of 2,269, 2,269 and 2,268 flops, every
scan flop on a chain). ``make c0-check-floorplan-selftest`` leaves one scan
input open in a copy and sees the check fail::

    scan input of u_sort_window.g_entry\[7\].len8\[10\]$_DFF_P_ left open: flop 1000 of 2269 on the chain from scan_in[1]
    FAIL: chain from scan_in[1] breaks: 0 successors after 1000 flops
    FAIL: 2 scan chains of this level's own flops, not 3
    FAIL: 2269 scan flops are on no chain
    c0 chain check self-test: PASS (chain 1 cut, and the check failed on it)

The scan shift simulation (``scripts/scan_shift.py`` and the simulator, as
``make scan-bank_slice`` runs them, by hand on C0's netlists) passed on
the netlist after the tree and on the routed one: three chains, 6,806
flops, each chain's measured length equal to its flop count.

Results against A0
------------------

A0's figures are release 1.0's. Setup, hold, clock arrival, skew and power
come from sign-off (for C0, ``signoff run signoff/bank_slice_c0.toml --only
slack,clocks,electrical,power,goals``), the range of arrivals and the SRAM
pins from ``scripts/clock_report.tcl`` on each flow's final netlist and
SPEF, the hold cells from ``scripts/hold_classes.tcl`` (``make
c0-hold-classes-bank_slice``).

=========================================== ================= =================
figure                                      A0                C0
=========================================== ================= =================
cells after routing                         23,810            23,689
hold cells                                  1,202             746
  on scan inputs                            824               114
  on SRAM inputs                            326               429
  on input ports                            52                185
  between registers                         0                 18
setup at SS                                 +45.7 ps          +42.2 ps
hold at FF                                  +9.2 ps           +11.1 ps
mean clock arrival at SS, TT, FF            207.1, 153.4,     211.2, 156.8,
                                            122.9 ps          126.1 ps
skew (sign-off)                             17.4 ps           20.3 ps
flops' arrivals at SS (clock report)        216.9 to 234.2 ps 217.4 to 240.2 ps
SRAM clock pins' slew at TT (limit 60 ps)   20.8 to 21.7 ps   33.9 to 34.5 ps
SRAM clock pins against the flops' mean, SS -4.1 to +0.4 ps   +5.3 to +6.0 ps
worst slew in the tree at SS, TT            52.9, 43.9 ps     68.8, 46.0 ps
power, typical corner, workload             24.70 mW          19.55 mW
=========================================== ================= =================

Sign-off's slack, clocks, electrical and power checks passed on C0. Its
goals check stopped on ``die_area_um2``, which only the placement check
measures and which that run left out. The power goal (21.0 mW) is met with
19.55 mW. The worst slew in C0's tree is at the SRAM gates' outputs
(68.8 ps at SS, 45.6 ps at TT), and the SRAM pins behind them see 51.8 ps
at SS.

The SRAM inputs gained about 100 hold cells because their clock now
arrives about 6 ps after the flops' mean, with a slower edge. Of the
input ports' 185, 146 sit on ``mem_rdata`` into ``r_data_q`` (A0: 26),
whose clock lies at the flops' mean in both layouts at FF (134.6 against
134.5 ps in C0, 132.9 against 132.0 ps in A0). We did not find what
moved those paths.

Sign-off and the project's checks
---------------------------------

The whole sign-off then ran on this layout. The first run failed on
``record`` alone, since ``runs/signoff.csv`` had no row for
``bank_slice_c0``. A run with ``--record`` wrote the row and gave SIGNOFF
PASS (28 checks), and ``signoff run signoff/bank_slice_c0.toml --release``
into a folder of its own gave SIGNOFF PASS with the release bars (29
checks, excerpt in ``runs/excerpts/bank_slice_c0_signoff.txt``)::

    PASS  mutants      2 of 2 items passed, 2614 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bank_slice_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Mutants were caught 29 of 30 and 19 of 20 in control logic, coverage is
100% of lines and branches, the static drop 0.20% and DRC has no marker.
C0's own checks passed on the slice: the chain check after the tree (25
items) and its self-test, equivalence of the final netlist with C0's RTL,
the scan shift through all three chains, the reset check on RTL and
netlist, the layout report (13 items, 51.94% at the start, spares 2.56%
within 27.49 um), the clock report at SS, TT and FF with the SRAM pins
and gate outputs, flat timing at SS and FF in both modes, and power by
group (SRAM clock pins 2.390 mW against A0's 7.563).

Open
----

- The slice's flops arrive 3 to 4 ps later than A0's at each corner, which
  the top's balance to the partitions' mean must take up.
- The top's C0 layout uses ``flow/c0/scan_leaves.tcl`` and these rules,
  and is not part of this run.
