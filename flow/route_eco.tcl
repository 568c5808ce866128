# Hold and slew ECO of a partition on its routed wires

source $::env(FLOW_DIR)/eco_procs.tcl

set_propagated_clock [all_clocks]
eco_parasitics
eco_status before
eco_sequence
