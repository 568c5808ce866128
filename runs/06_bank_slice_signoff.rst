Run 06: the bank slice to GDS and its first whole sign-off
==========================================================

The bank slice went on from its placed database (run 05, SORT_DEPTH 17)
through the clock tree, hold repair at global route, global and detailed
routing, fill and GDS (``make final-bank_slice``, about 80 s on four
threads), then ``signoff run signoff/bank_slice.toml --record``.

A first pass of the same flow ended with one router fault, an M4 spacing
marker at (17.248, 88.344) um: the return-buffer SRAM stacked on the
descriptor SRAM had its lowest pin 48 nm above the lower SRAM's
obstruction. The two now stand six M4 tracks (0.288 um) apart in the
floorplan, and this run routed with no marker. A gap of one row (0.27 um)
had taken the SRAM pins off the M4 tracks.

Sign-off verdict: SIGNOFF FAIL on one check, ``mutants``. Every other
check passed: lock, design, bench, coverage, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, drc,
lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions (antenna is not applicable on ASAP7).

=============================== ===========================================
figure                          value
=============================== ===========================================
setup slack, SS / TT / FF       +61.4 ps / +246.6 ps / +298.7 ps
hold slack, FF / TT / SS        +0.9 ps / +7.5 ps / +13.7 ps
clock insertion delay at SS     210 ps (partition budget 300 ps)
clock skew, port skew           20.5 ps, 12.8 ps
clock-pin slew at TT            30.7 ps (limit 60)
placed cells                    23,689 (21,716 at placement)
utilization                     57.3%
router violations, DRC          0, 0
static IR drop                  0.21% (limit 1%)
power                           24.6 mW, of which SRAMs 18.6 mW
coverage                        100% of 515 lines and 197 branches
mutants                         22 of 30 (73%, bar 85%), 16 of 20 control
=============================== ===========================================

The figures are recorded in ``runs/signoff.csv``. Paths that touch the
SRAMs rest on their typical-only views, so slack and power near them are
estimates, and the IR drop counts the SRAMs at the specification's 3.5 mW.

What failed, from the report::

  FAIL  mutants      1 of 2 items passed, 1633 s
        fail all: 73.333 % (at least 85), 22 of 30 caught

The partition's draw lands mostly in the scheduler's pair matrices, the
descriptor fetch and the slice output queue. The draw at the top (run of
the CI, 27 of 30 and 18 of 20) covers the same modules among others and
passes; this one needs sharper tests of its own survivors.

Placement grows by 1,973 cells (hold buffers and the clock tree), most of
them hold buffers on the input ports into their port flops, whose minimum
delay of 0 ps from the mean clock arrival leaves no margin for a launching
flop's clock-to-output delay. The hold slack of +0.9 ps at FF is thin
against the 4 to 6 ps that flat timing is known to lose inside a block.
Both are the next work, with the formatter and the top, which have not
been routed yet.
