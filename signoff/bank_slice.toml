# Bank slice partition, hardened once and placed four times
include = ["signoff/bank_slice.limits.toml", "signoff/bank_slice.budgets.toml"]
design = "designs/bank_slice.json"

[files]
synth = "build/bank_slice/synth/synth.v"
def = "build/bank_slice/final/final.def"
gds = "build/bank_slice/final/final.gds"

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
