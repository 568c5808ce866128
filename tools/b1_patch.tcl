# Synthesis of a B1 patch onto the spare gates' masters:
#   gatesyn tools/b1_patch.tcl TOP NETLIST SOURCE SDC GATES PARAMETERS
lassign $argv top netlist source sdc gates parameters

# Libraries: LVT alone, the flavour of the spares
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [lsort [glob $kit/asap7sc7p5t_*_LVT_SS_nldm_*.lib*]]

# Only the masters that spare groups hold
set_dont_use {*}
unset_dont_use [lmap gate $gates {string cat $gate _ASAP7_75t_L}]

set options {}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl -top $top {*}$options $source
read_sdc $sdc

# Cells that the source names, such as an output buffer, stay
set named [get_cells -quiet u_*]
if {[llength $named]} {
    set_dont_touch $named
}

synthesize -effort high
write_netlist $netlist
report_cell_usage -flat
report_checks -fields {fanout cap}
