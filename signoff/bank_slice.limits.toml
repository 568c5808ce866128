# Bank slice partition: the specification's limits.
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
