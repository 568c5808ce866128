Run 11: the whole sign-off in one command from a clean checkout
================================================================

Until now every part of ``make signoff`` had run on its own (each level's
flow, each whole sign-off run and each of the project's checks), but never
the whole in one command. This run starts ``make signoff`` in a fresh
clone, with an empty ``build/`` folder and an empty home folder, and lets
it rebuild every level from RTL to GDS, sign each level off and run the
project's own checks. It ran twice: at commit ``0374c2e``, the layout of
run 10, and at ``1334a87``, whose testbench catches the three scheduler
mutants that survived run 10. Neither commit changes RTL, constraints or
layout scripts against run 10.

The layouts are those of run 10. Both runs wrote the same final DEF and
netlist at every level as the working build of run 10 (equal MD5 sums),
since every stage runs at a fixed thread count.

================================ ======================== ========================
step                             ``0374c2e``              ``1334a87``
================================ ======================== ========================
bank slice to GDS                pass, 150 s              pass, 132 s
formatter to GDS                 pass, 103 s              pass, 137 s
top to GDS                       pass, 378 s              pass, 437 s
sign-off, bank slice             SIGNOFF PASS, 1,397 s    SIGNOFF PASS, 1,571 s
sign-off, formatter              SIGNOFF PASS, 925 s      SIGNOFF PASS, 927 s
sign-off, top                    SIGNOFF PASS, 6,437 s    SIGNOFF PASS, 6,341 s
scan shift, three levels         pass, 24 s               pass, 23 s
reset check, RTL and netlists    pass, 7 s                pass, 7 s
layout report, three levels      pass, 46 s               pass, 60 s
clock report, three levels       pass, 25 s               pass, 35 s
flat timing                      pass, 48 s               pass, 57 s
whole command                    22 passed, 159 minutes   22 passed, 162 minutes
================================ ======================== ========================

The two runs overlapped on the machine from ``1334a87``'s start, so their
step times are longer than either would take alone. The top's sign-off
spends most of its time in DRC, 211 windows of the GDS.

Figures of both runs, equal to run 10's but for the mutants (below): setup
+68.0, +107.7 and +39.5 ps at SS and hold +9.8, +8.1 and +14.4 ps at FF
(slice, formatter, top); static drop 0.20% and 0.51% in the partitions,
1.37% on VDD and 1.77% on VSS at the top; 127.9 mW at the top; coverage
100% of lines and branches in both partitions. The top's sign-off passed
30 checks in both runs, its figures within 2% of ``runs/signoff.csv`` (run
10 wrote them there, so its record check had nothing to compare). Flat
timing read setup +7.7 ps at SS and hold +2.6 ps at FF, the clock report
88.2 ps of skew on ``core_clk`` (363.6 to 451.8 ps) and 31.1 ps on
``cfg_clk``, and the scan shift passed all 16 chains with 36,113 scan
flops.

Testbench. The backpressure run now ends with paced drains: the queues
fill, then each address port takes one read at a time, on pages chosen
so that the pick of slot 10 or 11 meets the insertion of a read whose
bank's open row that pick closes, and so that two row hits wait in slots
0 and 14 at one pick. Copies of the RTL with each of the three surviving
mutants made by hand fail the run in Verilator and in the four-state
simulator. The bench's runs together take 20.8 s in sign-off's simulator
(13 s before), against the 40 s allowed. A failing run now stops on
``$fatal`` as well, so the four-state simulator exits with status 1.

================================ ======================== ========================
mutants caught                   ``0374c2e``              ``1334a87``
================================ ======================== ========================
bank slice, own draw and control 27 of 30, 19 of 20       29 of 30, 19 of 20
formatter                        27 of 30, 19 of 20       27 of 30, 19 of 20
top                              27 of 30, 18 of 20       28 of 30, 18 of 20
================================ ======================== ========================

The slice's two survivors, the formatter's four and the top's four are
those that the README lists under known weaknesses, each with the reason
it changes no output that the specification fixes.

Hand-off views. ``make signoff`` wrote LEF and Liberty views of the
partitions only, which the top needs, and none of the top, which the chip
needs. The abstract rule now covers the top too, with the partitions'
views of the same corner read in, and the whole sign-off runs ``make
views`` after the layouts. In a clean clone at ``03cf984`` the three
levels' layouts and ``make views`` took 12 minutes, wrote the same top DEF
again, and nine views whose MD5 sums equal those written in the working
build. The top's clock-to-output at ``mem0_arvalid`` reads 525 ps in the
slow view and 298 ps in the fast one (first entry of each table), so each
view carries its own corner's delays. This step has not yet run inside one
whole ``make signoff``.

CI (``.ci/run`` in a clean clone with an empty home folder) passed at
``1334a87``: 19 steps, 24 minutes, beside the second run.
