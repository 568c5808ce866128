# Formatter, B1 stepping: the A0 layout with scan_en's pins behind spare
# buffers; its logic is A0's
include = ["signoff/formatter.limits.toml", "signoff/formatter.budgets.toml"]
design = "designs/formatter.json"

[files]
synth = "build/formatter/synth/synth.v"
def = "build/b1/formatter/final/final.def"
gds = "build/b1/formatter/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/formatter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/formatter.shift.sdc"]

# The kit ships only an empty stub for this SRAM, so we give our own model.
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

# The slices' SRAM, simulated where the bench meets it
[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# B1 is a metal-only change of the A0 layout: every cell of A0 stays
# where it is, fill included, and only the signal wires and vias from M1
# to M6 differ. The layers named here are held as they were, those above
# the formatter's signal routing.
[frozen]
start = "build/b1/formatter/start.def"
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
