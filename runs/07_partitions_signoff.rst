Run 07: spares, both partitions to GDS, and their whole sign-off
================================================================

Both partitions went through the flow again from synthesis
(``make final-bank_slice final-formatter``) and then through ``signoff run
signoff/LEVEL.toml --record``. Five changes went in on the way.

Spare groups are made after the first global placement, before the scan
chains are stitched, so that their flops join the chains. The slice got 19
groups (one larger, beside the scheduler's pick) and the formatter 14. A
first placement of the top left a row point 32.5 um from every group,
because rows that macros split into several segments at one height had
been sampled by segment; they are now sampled by height.

The partition budgets give inputs a minimum delay of 20 ps in both modes,
the clock-to-output of the top's launching flop at FF, in place of 0 ps.
The slice then took 1,704 hold buffers instead of 1,973, most of the rest on
SRAM inputs, and its sign-off no longer missed hold in shift mode (it had
read -9.2 ps at FF from ``ctl_index_base[18]``).

The formatter's staging SRAMs stood off the M4 track grid, and global
routing stopped on 1,042 SRAM pins without an access point (``DRT-0073``).
The floorplan now snaps them to the tracks.

Hold buffers added at global route left three formatter pins over the
320 ps slew limit at SS (worst 357 ps, ``hold4175/Y``). The global-route
hook now runs two rounds of slew and setup repair with hold repair between
them; a single round behind hold still left two pins at 350 ps.

The bench gained a checker of the scheduler's pick rule at the AR port and
sharper backpressure and large passes, which lifted the slice's own mutant
draw from 22 of 30 to 26 of 30.

======================== ======================= =======================
figure                   bank_slice              formatter
======================== ======================= =======================
verdict                  SIGNOFF PASS            SIGNOFF PASS
setup slack, SS          +68.0 ps                +107.7 ps
hold slack, FF           +9.8 ps                 +8.1 ps
clock insertion at SS    207 ps                  180 ps
clock skew               25.4 ps                 29.2 ps
clock-pin slew           32.5 ps                 39.0 ps
placed cells             25,182                  14,749
utilization              58.4%                   52.2%
spares                   2.50% of cell area,     2.74%, farthest point
                         farthest point 27.1 um  20.6 um
router violations, DRC   0, 0                    0, 0
static IR drop           0.20%                   0.52%
power                    24.8 mW (SRAMs 18.6)    21.2 mW (SRAMs 11.9)
coverage                 100% lines and branches 100% lines and branches
mutants                  26 of 30, 19 of 20      27 of 30, 18 of 20
======================== ======================= =======================

The figures are from each run's report (``build/signoff/LEVEL``), recorded
in ``runs/signoff.csv``, and the check lines are in ``runs/excerpts``. The
formatter was run twice, the second time with the bench as committed; both
runs passed. The
layout report (``make layout-report-LEVEL``) gave the spare and
utilization rows. Paths that touch the SRAMs rest on their typical-only
views.

The slice's four surviving mutants are listed in the README: one is
equivalent under the AXI rules, one showed that the planner cuts reads
when the announcement queue is full, which the specification now states
(review row R20), and two need coincidences that no run has reached.
