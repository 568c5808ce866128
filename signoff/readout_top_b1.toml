# Readout engine top, B1 stepping: the A0 layout with the drop status bit
# and the STATUS bits of the pass wired into spare cells, and the B1
# partitions as hardened blocks
include = "signoff/readout_top.bumps.toml"
design = "build/b1/design.json"

[files]
synth = "build/b1/readout_top/synth/synth.v"
def = "build/b1/readout_top/final/final.def"
gds = "build/b1/readout_top/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/readout_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/readout_top.shift.sdc"]

[[macro]]
name = "bank_slice"
lef = "build/b1/bank_slice/views/bank_slice.lef"
gds = "build/b1/bank_slice/final/final.gds"
lib = { slow = "build/b1/bank_slice/views/bank_slice_slow.lib", fast = "build/b1/bank_slice/views/bank_slice_fast.lib", typical = "build/b1/bank_slice/views/bank_slice_typical.lib" }

[[macro]]
name = "formatter"
lef = "build/b1/formatter/views/formatter.lef"
gds = "build/b1/formatter/final/final.gds"
lib = { slow = "build/b1/formatter/views/formatter_slow.lib", fast = "build/b1/formatter/views/formatter_fast.lib", typical = "build/b1/formatter/views/formatter_typical.lib" }
report = "build/signoff/formatter_b1/report.json"

[[macro]]
name = "fakeram_256x128"

# The kit ships only an empty stub for this SRAM, so we give our own model.
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Reads are at most 32 beats, so the AXI length's top three bits are zero.
[[allow]]
what = "constant_output"
names = ["mem0_arlen[5]", "mem0_arlen[6]", "mem0_arlen[7]", "mem1_arlen[5]", "mem1_arlen[6]", "mem1_arlen[7]", "mem2_arlen[5]", "mem2_arlen[6]", "mem2_arlen[7]", "mem3_arlen[5]", "mem3_arlen[6]", "mem3_arlen[7]"]
reason = "a read is at most 32 beats, so these bits of the 8-bit AXI length are zero"

# Registers are 32-bit words, so the byte address's low two bits are ignored.
[[allow]]
what = "unread_input"
names = ["reg_awaddr[0]", "reg_awaddr[1]", "reg_araddr[0]", "reg_araddr[1]"]
reason = "registers are 32-bit words and the low two address bits are ignored"

# B1 is a metal-only change of the A0 layout: every cell and block of A0
# stays where it is, fill included, and only the signal wires and vias
# from M1 to M7 differ. The layers named here are held as they were, the
# power grid's above the top's signal routing.
[frozen]
start = "build/b1/readout_top/start.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the B1 stepping changes metal and vias only, so that A0's masks below M1 serve it"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
