# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT SDC THREADS BOXES SOURCES..
lassign $argv top out sdc threads boxes
set sources [lrange $argv 5 end]

set_thread_count $threads
file mkdir $out

# Libraries
# LVT comes first and sets the units (ps, fF). The SRAM views come last,
# since theirs are ns and pF.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT RVT SLVT} {
    read_liberty [lsort [glob $kit/asap7sc7p5t_*_${flavor}_SS_nldm_*.lib*]]
}
read_liberty [list $kit/fakeram_256x128.lib $kit/fakeram7_64x256.lib]

# Barred cells
# The platform bars the smallest drives in the layout flow's repairs, so
# synthesis keeps to the same cells. Scan flops come in only with the swap
# after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}

# Every flop must have a rising-edge scan twin (SDFH) for the swap after the
# floorplan, which leaves DFFHQNx1 to x3. Flops stay LVT.
set_dont_use {DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL}

# Registers
# Registers keep their names and polarity, so that equivalence and sign-off's
# RTL check can follow them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set box_options {}
foreach box $boxes {
    lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Clock gates
# The instantiated gates stay as placed, also those that a constant enable
# would let synthesis remove. The wrapper names its cell u_icg.
set gates [get_cells -hierarchical -quiet *.u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages

# Results
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
