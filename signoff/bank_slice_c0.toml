# Bank slice, revision C0: B1's RTL with a clock gate on each 256x128 SRAM,
# laid out afresh at A0's outline and pins
include = ["signoff/bank_slice_c0.limits.toml", "signoff/bank_slice.budgets.toml"]
design = "build/c0/designs/bank_slice.json"

[files]
synth = "build/c0/bank_slice/synth/synth.v"
def = "build/c0/bank_slice/final/final.def"
gds = "build/c0/bank_slice/final/final.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched after the clock tree"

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
