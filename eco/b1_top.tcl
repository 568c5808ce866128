# B1 on the A0 layout of the top: the window drop status bit in spares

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

global_route -start_incremental

# New registers: drop_hold of readout_ctrl on core_clk beside the drop
# counters' steps, the status and enable bits on cfg_clk beside the
# interrupt registers. The larger group beside the interrupt logic took
# core_clk from its nearest flop, so the nearest spare flops on cfg_clk
# stand in a plain group some 47 um away.
eco_take_flop u_readout_ctrl.drop_hold core_clk {u_readout_ctrl.drop_step[0] u_readout_ctrl.drop_step[1]
  u_readout_ctrl.drop_step[2] u_readout_ctrl.drop_step[3]}
foreach name {u_reg_block.irq_status[2] u_reg_block.irq_enable[2]} {
  eco_take_flop $name cfg_clk {u_reg_block.irq u_reg_block.irq_status[0] u_reg_block.irq_enable[0]}
}

# The patch's ports. The interrupt flop and bit 2 of the read data
# register keep their A0 logic, which now feeds the patch, and take the
# patch's output on their D pins.
set bindings [dict create \
  core_rst_n_n {qn u_core_reset.leaf_rst_n[5]} \
  cfg_rst_n_n {qn u_cfg_reset.leaf_rst_n} \
  write_data2_n {qn u_reg_port.write_data[2]} \
  ar_full_n {qn u_reg_port.ar_full} \
  read_addr3_n {qn u_reg_port.read_addr[3]} \
  read_addr2_n {qn u_reg_port.read_addr[2]} \
  drop_hold_n {flop u_readout_ctrl.drop_hold} \
  drop_hold_next {flop u_readout_ctrl.drop_hold} \
  irq_status2_n {flop u_reg_block.irq_status[2]} \
  irq_status2_next {flop u_reg_block.irq_status[2]} \
  irq_enable2_n {flop u_reg_block.irq_enable[2]} \
  irq_enable2_next {flop u_reg_block.irq_enable[2]} \
  irq_next_a0 {d u_reg_block.irq} \
  irq_next {d u_reg_block.irq} \
  rdata2_next_a0 {d u_reg_port.rdata[2]} \
  rdata2_next {d u_reg_port.rdata[2]}]
foreach channel {0 1 2 3} {
  dict set bindings "spine_drop_n\[$channel\]" [list qn "g_channel\[$channel\].u_spine.drop"]
  dict set bindings "drop_step_n\[$channel\]" [list qn "u_readout_ctrl.drop_step\[$channel\]"]
}

# The register strobes and the read page, as found in the netlist
foreach name {status_strobe enable_load read_page} {
  dict set bindings ${name}_net [list net [eco_best_slack $found($name,nets)]]
}
# Each gate stands by the drivers of its inputs alone. The drop flag ORs
# flops from across the channel, and with the home counted once it came
# out with ten pins over the slew limit, against three in A0, and one
# spare over its capacitance limit.
eco_apply $patch $bindings b1 0

eco_route
eco_parasitics
eco_status "B1"

# The kit has no antenna rules, so this check has nothing to judge
check_antennas

write_db $::env(RESULTS_DIR)/5_route.odb
eco_write_registers $::env(RESULTS_DIR)/b1_registers.txt
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
utl::info FLW 969 "ECO: B1 written"
