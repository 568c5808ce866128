# Readout engine top, revision C0, with the C0 bank slices and B1's
# formatter as hardened blocks
#
# The bump file brings A0's limits along with the feed points, because the
# C0 top keeps A0's outline and bump map. C0's own limits repeat A0's with
# the same values and add the revision's goals; sign-off refuses an
# included value that differs, so a change to either file shows here.
include = ["signoff/readout_top_c0.limits.toml", "signoff/readout_top.bumps.toml"]
design = "build/c0/design.json"

[files]
synth = "build/c0/readout_top/synth/synth.v"
def = "build/c0/readout_top/final/final.def"
gds = "build/c0/readout_top/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/readout_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/readout_top.shift.sdc"]

[[macro]]
name = "bank_slice"
lef = "build/c0/bank_slice/views/bank_slice.lef"
gds = "build/c0/bank_slice/final/final.gds"
lib = { slow = "build/c0/bank_slice/views/bank_slice_slow.lib", fast = "build/c0/bank_slice/views/bank_slice_fast.lib", typical = "build/c0/bank_slice/views/bank_slice_typical.lib" }
report = "build/signoff/bank_slice_c0/report.json"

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
reason = "scan flops are swapped in after the floorplan and stitched after the clock tree"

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
