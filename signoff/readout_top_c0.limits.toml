# Segmented-memory readout engine, top level, revision C0: the specification's
# limits, as for A0, and the revision's power and cell goals.
kind = "block"
kit = "asap7"

# Ceiling on the top's own cells: twice the 12,000 estimate, because
# synthesis settings alone move the count by about half.
cells = 24000

[limits]
# The 3% static drop per rail is shared between levels: 2% here, 1% in each partition.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks. cfg_clk is core_clk divided by two; scan shift runs both ports at 100 MHz.
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 2.133334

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

# Port budgets, counted from the mean clock arrival at the registers, since the
# controllers and the DMA share the root and are balanced to it.
[[timing.port]]
name = ["mem*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_ns = [0.0, 0.535]
output_ns = [0.0, 0.535]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 0.960]
output_ns = [0.0, 0.960]

# Resets and any other port take the tightest interface budget.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Sustained output: accepted beats over cycles in the workload's steady window,
# segments of 512 B to 8 KB round-robin across the four channels.
[[goal]]
figure = "bench_stream_utilization_pct"
min = 99.0

# Die from four bank slices at their starting utilization, channels of at
# most 12 um, the formatter row and the port bands, about 1.5:1 (about
# 411 x 267 um at the slices' estimate), set at RTL freeze.
[[goal]]
figure = "die_area_um2"
min = 104000
max = 116000

# Workload power of the top with its partitions at the typical corner: A0 drew
# 127.9 mW, and the slices' SRAM clock gates remove about 20 mW of it.
[[goal]]
figure = "power_mw"
max = 115.0

# The top's own cells: A0 placed 27,318, with 4,224 hold cells on scan hops
# that cross clock leaves. Chains stitched leaf by leaf after the clock tree
# remove most of them.
[[goal]]
figure = "placed_cells"
max = 24500
