# B1 on the A0 layout of the formatter: its logic is A0's, and only
# scan_en's pins move behind spare buffers

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
source $::env(PROJECT_ROOT)/eco/eco_map.tcl

# A0's routed database, timed as its final report times it
set ::clock_tree_built 1
load_design b1_a0.odb b1_a0.sdc
set_propagated_clock [all_clocks]
eco_parasitics
eco_status "A0"

global_route -start_incremental

# Hold from scan_en
eco_enable_status A0
eco_enable_hold

eco_route
eco_parasitics
eco_status "B1"
eco_enable_status B1

# The kit has no antenna rules, so this check has nothing to judge
check_antennas

write_db $::env(RESULTS_DIR)/5_route.odb
eco_write_registers $::env(RESULTS_DIR)/b1_registers.txt
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
utl::info FLW 969 "ECO: B1 written"
