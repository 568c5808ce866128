# Bank slice partition, revision C0: the specification's limits, as for A0,
# and the revision's power goal.
kind = "block"
kit = "asap7"

# Ceiling: twice the 22,000-cell estimate, because synthesis settings alone
# move the count by about half.
cells = 44000

[limits]
# This level's share of the 3% static drop per rail.
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.066667

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.032]

# Outline at the specification's starting utilization of 52%, set at RTL
# freeze. Starting utilization counts the netlist as it enters global
# placement (synthesized cells with scan flops, clock gates, spares, taps and
# ties) and the three SRAMs over the core, before any repair, tree or hold
# buffer. At about 4,000 um2 of such cells the core is about 15,800 um2 and
# the die about 91.6 x 176.6 um; the bounds allow for that estimate.
[[goal]]
figure = "die_area_um2"
min = 15500
max = 16800

# C0 gates each SRAM's clock with its chip enable. On the workload, A0's slice
# drew 24.7 mW at the typical corner, 7.6 mW of it in SRAM clock pins that are
# enabled in 0.5% (descriptor) and 47% (return buffers) of cycles.
[[goal]]
figure = "power_mw"
max = 21.0
