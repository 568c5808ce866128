# B1 on the A0 layout of the bank slice: the scheduler's pass limit in spares

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
source $::env(PROJECT_ROOT)/eco/eco_map.tcl

# A0's routed database, timed as its final report times it
set ::clock_tree_built 1
load_design b1_a0.odb b1_a0.sdc
set_propagated_clock [all_clocks]
eco_parasitics
eco_status "A0"

set ::eco_registers [eco_registers]
source $::env(B1_NETS)
set patch [eco_read_patch $::env(B1_PATCH)]

# Of the nets equal to the pick enable, the one with the most slack, since
# the pick ends the scheduler's one-cycle path
set pick_net [eco_best_slack $found(pick,nets)]

global_route -start_incremental

# Five new registers beside the pick
set neighbours {u_read_scheduler.bypass_q u_read_scheduler.force_oldest_q}
set scheduler u_read_scheduler
foreach name {picked_q pass_run_q[0] pass_run_q[1] pass_run_q[2] pass_run_q[3]} {
  eco_take_flop $scheduler.$name core_clk $neighbours
}

# The patch's ports. force_n takes over every reader of force_oldest_q
# but the scan chain, so that the pick sees the pass limit wherever it
# reads the force-oldest select.
set bindings [dict create \
  rst_n_n {qn rst_tree_q[4]} \
  start_n {qn start_q} \
  flush_n {qn flush_q} \
  bypass_n {qn u_read_scheduler.bypass_q} \
  force_oldest_n {qn u_read_scheduler.force_oldest_q} \
  pick_net [list net $pick_net] \
  picked_n {flop u_read_scheduler.picked_q} \
  picked_next {flop u_read_scheduler.picked_q} \
  force_n {loads u_read_scheduler.force_oldest_q}]
foreach bit {0 1 2 3} {
  dict set bindings "pass_run_n\[$bit\]" [list flop "$scheduler.pass_run_q\[$bit\]"]
  dict set bindings "pass_run_next\[$bit\]" [list flop "$scheduler.pass_run_q\[$bit\]"]
}

# The home counts twice: with the gates spread towards the reset and
# start flops, five nets came out over the slew limit
eco_apply $patch $bindings b1 2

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
