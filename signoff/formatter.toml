# Formatter partition
include = ["signoff/formatter.limits.toml", "signoff/formatter.budgets.toml"]
design = "designs/formatter.json"

[files]
synth = "build/formatter/synth/synth.v"
def = "build/formatter/final/final.def"
gds = "build/formatter/final/final.gds"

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
