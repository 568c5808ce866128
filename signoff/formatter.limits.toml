# Formatter partition: the specification's limits.
kind = "block"
kit = "asap7"

# Ceiling: twice the 19,000-cell estimate, because synthesis settings alone
# move the count by about half.
cells = 38000

[limits]
# This level's share of the 3% static drop per rail.
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 3.0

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

# Outline at the specification's starting utilization of 54%, set at RTL
# freeze, counted as for the bank slice. At about 2,000 um2 of cells and the
# two staging SRAMs the core is about 9,400 um2 and the die about
# 194 x 51 um; the bounds allow for that estimate.
[[goal]]
figure = "die_area_um2"
min = 9400
max = 10400
