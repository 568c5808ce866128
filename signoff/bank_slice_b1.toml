# Bank slice, B1 stepping: the A0 layout with the scheduler's pass limit
# wired into spare cells
include = ["signoff/bank_slice.limits.toml", "signoff/bank_slice.budgets.toml"]
design = "build/b1/designs/bank_slice.json"

[files]
synth = "build/b1/bank_slice/synth/synth.v"
def = "build/b1/bank_slice/final/final.def"
gds = "build/b1/bank_slice/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bank_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bank_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# The formatter's SRAM, simulated where the bench meets it; the kit ships
# only an empty stub for it, so we give our own model.
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Segment lengths are multiples of 8 bytes, so the low three bits of an
# announced length are always zero.
[[allow]]
what = "constant_output"
names = ["ann_len[0]", "ann_len[1]", "ann_len[2]"]
reason = "lengths are multiples of 8 bytes, so these bits are always zero"

# The index base is a multiple of 256, and its low eight bits are ignored.
[[allow]]
what = "unread_input"
names = ["ctl_index_base[0]", "ctl_index_base[1]", "ctl_index_base[2]", "ctl_index_base[3]", "ctl_index_base[4]", "ctl_index_base[5]", "ctl_index_base[6]", "ctl_index_base[7]"]
reason = "the index base is a multiple of 256 and its low eight bits are ignored"

# B1 is a metal-only change of the A0 layout: every cell of A0 stays
# where it is, fill included, and only the signal wires and vias from M1
# to M6 differ. The layers named here are held as they were, those above
# the slice's signal routing.
[frozen]
start = "build/b1/bank_slice/start.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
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
