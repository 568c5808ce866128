Runs
====

One row per run that decided something; each has its record beside this
table. Slack is setup at SS unless noted, in ps. Cells are placed cells
without taps, fill, decap or SRAMs (synthesized cells for run 01).

=== =============================== ============== ========== ========= ====== ======== ===== ============
run what                            stage reached  WNS        TNS       hold   overflow DRC   cells / area
=== =============================== ============== ========== ========= ====== ======== ===== ============
01  first synthesis, every level    synthesis      slice +96, n/a       -14    n/a      n/a   102,015 cells
                                                   fmt +124,             (ideal            (4 x 19,144 +
                                                   top +77               clocks)           10,820 +
                                                                                           14,619)
02  first placement, every level    detailed       slice +72, top       not    not      not   116,430 cells
                                    placement      fmt +79,   -2,198    run    run      run
                                                   top -333   before
                                                   (+23 after repair)
=== =============================== ============== ========== ========= ====== ======== ===== ============
