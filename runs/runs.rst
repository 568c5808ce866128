Runs
====

One row per run that decided something; each has its record beside this
table (``NN_*.rst``). Slack is setup at SS. Cells are placed cells without
taps, fill, decap or SRAMs, summed over the four slices, the formatter and
the top, unless the row says otherwise.

.. csv-table::
   :header: run, what, stage reached, WNS (ps), TNS (ps), hold, overflow, DRC, cells

   01, "first synthesis, every level", synthesis, "slice +96, formatter +124, top +77 (ideal clocks, no wires)", n/a, "-14 (ideal clocks)", n/a, n/a, "102,015 synthesized (4 x 19,144 + 10,820 + 14,619)"
   02, "first placement, every level", detailed placement, "slice +72, formatter +79, top -333 before repair, +23 after", "top -2,198 before repair", not run, not run, not run, "116,430 placed"
   03, throughput fix (RTL), bench, n/a, n/a, n/a, n/a, n/a, "workload 93.69 to 99.73%"
   04, sort-window depth from the placed count, synthesis, "slice -46 at depth 16, -18 at 20 (synthesis's own, ideal clocks)", n/a, n/a, n/a, n/a, "about 300 per entry and slice"
   05, "depth 17, scan port flops, registered counter events", detailed placement, "slice +75, formatter +79, top -148 before repair, +96 after", "top -332 before repair", not run, not run, not run, "118,469 placed"
   06, "bank slice to GDS, first whole sign-off", "GDS, sign-off (fails on mutants only)", "+61 at SS", 0, "+0.9 at FF", 0, 0, "23,689 in the slice"
   07, "spares, 20 ps minimum input delay, formatter SRAMs on tracks, slew repair behind hold, sharper bench", "GDS, whole sign-off of both partitions: SIGNOFF PASS", "slice +68.0, formatter +107.7", 0, "slice +9.8, formatter +8.1 at FF", 0, 0, "25,182 in the slice, 14,749 in the formatter"
   08, "top from the routed partitions: clock trunk, line merge in pairs, die 386 x 267 um, density 0.50, second detailed route", "GDS, whole sign-off of the top on record: SIGNOFF FAIL, 18 checks passed", "top +125 (flow), flat +67.6", 0, "flat +4.8 at FF, the top's own run -0.6", 0, "0 after the second detailed route", "26,066 in the top; 141,543 routed in all"
   09, "top: scan end nets named apart, V6 cut pitch, channel pitch, clock leaves lifted on the global routes, hold and slew ECO with stronger drivers, denser M8 and M9", "GDS, whole sign-off of the top: SIGNOFF FAIL, 27 checks passed, slew (1 pin) and static drop (2.29%) fail", "top +73.6, flat +42.5", 0, "top +16.7 (all corners), flat +3.6 at FF", 0, "0 (router)", "28,346 in the top; 143,823 routed in all"
   10, "formatter centred on an M7 strap pair, ECO buffers partition pins and takes out hold buffers that paths near the setup limit no longer need, drop judged from the supply bumps, sharper bench", "GDS, whole sign-off of every level: SIGNOFF PASS", "top +39.5, flat +7.7", 0, "top +14.4 (all corners), flat +2.6 at FF", 0, "0 (router)", "27,999 in the top; 143,476 routed in all"
   11, "make signoff in one command from a clean checkout, at the run 10 commit and again with the bench that reaches the scheduler's slot 10, 11 and 14 picks", "GDS, whole sign-off of every level and the project's own checks: SIGNOFF PASS, 22 steps passed, about 160 minutes", "top +39.5, flat +7.7", 0, "top +14.4 (all corners), flat +2.6 at FF", 0, "0 (router)", "27,999 in the top; 143,476 routed in all (layouts of run 10)"
   12, "outlines at the starting utilization (slice 91.8 um, formatter 194.4 um, die 412.0 x 266.8 um), hold repaired on the extracted wires, the top's leaves lifted on the routed wires, scan_en slew and far clock pins repaired in the ECO, GDS without dates", "GDS, whole sign-off of every level in the working build: slice and formatter SIGNOFF PASS, top SIGNOFF PASS (29 checks)", "slice +45.7, formatter +96.8, top +92.7, flat +45.0", 0, "slice +9.2, formatter +9.0, top +8.2, flat +8.2 at FF", 0, "0 (router)", "27,318 in the top; 137,168 routed in all, 13,472 of them hold cells"
   13, "B1 stepping: pass limit and drop status as a metal-only ECO on spares of run 12's slice and top, equivalence, XOR against A0", "B1 slice SIGNOFF PASS (29 checks, frozen and goals); B1 top SIGNOFF PARTIAL, 28 checks passed, DRC and levels not run; XOR passes", "slice +45.7, top +89.9", 0, "slice +8.6, top +8.6", 0, "0 (router)", "no cell added, moved or removed; 39 and 607 nets routed again"
   14, "release run: make signoff in one command on a clean checkout of 21bf23c, A0 and B1 of every level, signoff run --release at each, steps side by side", "GDS of every level and stepping; SIGNOFF PASS (release) on A0's slice, formatter and top and B1's slice; B1 top SIGNOFF FAIL (size, equiv, gatesim, record: B1's top netlist not yet built), then SIGNOFF PASS (31 checks) repeated in the same build folder at 63e445c; own checks and XOR pass; 45 of 46 steps, 178.6 minutes", "slice +45.7, formatter +96.8, top +92.7, flat +45.0; B1 top +89.9", 0, "slice +9.2, formatter +9.0, top +8.2, flat +8.2 at FF; B1 slice +8.6, top +8.6", 0, "0 (router, DRC)", "137,168 routed in all (layouts of runs 12 and 13, every A0 GDS bit for bit)"
   15, "release 1.0: make signoff in one command on a clean checkout of dd45f17, B1's netlists built as steps of their own, partitions' release runs beside the top's layout", "GDS of every level and stepping; SIGNOFF PASS (release) on A0's slice, formatter and top and B1's slice and top; own checks and XOR pass; 48 of 48 steps, 164.4 minutes", "slice +45.7, formatter +96.8, top +92.7, flat +45.0; B1 top +89.9", 0, "slice +9.2, formatter +9.0, top +8.2, flat +8.2 at FF; B1 slice +8.6, top +8.6", 0, "0 (router, DRC)", "137,168 routed in all (every GDS, DEF, netlist and view equal to run 14's)"
   16, "C0 slice: SRAM clock gates (ICGx5) fixed beside their SRAMs before the tree, chains stitched again leaf by leaf after the tree", "GDS and views; SIGNOFF PASS (release, 29 checks); C0's own checks pass", "slice +42.2", 0, "slice +11.1 at FF", 0, "0 (router, DRC)", "23,689 routed in the slice, 746 of them hold cells (A0 1,202); 19.545 mW (A0 24.704)"
   17, "C0 top: chains 14 and 15 stitched again by clock leaf after the tree, each leaf lifted by one cell chosen on the leaf, C0 slices and A0's formatter", "GDS and views; SIGNOFF PASS (release, 30 checks); C0's own checks pass", "top +84.5, flat +36.9", 0, "top +10.7, flat +8.9 at FF", 0, "0 (router, DRC)", "22,949 in the top (A0 27,318), 3,646 of them hold cells; 132,315 routed in all; 107.2 mW with the partitions (A0 127.9)"
   18, "STATUS bits on core_clk in B1 (RTL patch, bench run, ECO from a patch of its own) and C0; scan_en timed in shift mode at every level, its early and port-net pins behind buffers in B1 (spares, B1's formatter too) and C0 (new cells); B1 laid out again on A0's databases, C0 laid out again", "GDS and views; record runs: B1's slice, formatter and top and C0's slice and top SIGNOFF PASS (the B1 top with 30 checks), A0's three SIGNOFF OPEN on scan_en (A0 errata); own checks pass on B1 and C0", "B1 top +91.2, C0 top +80.7, C0 flat +36.9", 0, "B1 top +8.2, C0 top +9.0, A0 shift -23.7 (open)", 0, "0 (router, DRC)", "131,904 routed for C0 (top 22,530); B1 0 added, moved or removed"
