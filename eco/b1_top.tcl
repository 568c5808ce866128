# B1 on the A0 layout of the top: the window drop status bit and the
# STATUS bits of the pass on core_clk, in spares, each from a patch of its
# own

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
source $::env(PROJECT_ROOT)/eco/eco_map.tcl

# Slew on the routed wires
# A metal-only change can make no driver stronger, so a net over 95% of
# the slew limit gets the unused spare BUFx4 nearest its driver, if one
# stands within 25 um of it, and the buffer takes over every load: the
# driver then sees only the wire to the buffer. Nets that a port or a
# block drives are left as they are. At 85% the spares went to nets that
# needed none, and later rounds found none left beside the nets that did.
# A net with no spare near its driver is routed again: the router had
# taken an A0 net of 81 um round the ECO's new wires, from 289 to 356 ps.
set ::eco_slew_nets 0

proc eco_slew_buffers {} {
  set block [ord::get_db_block]
  set limit [expr {0.95 * [sta::time_sta_ui 320e-12]}]
  set reach [expr {25 * [$block getDbUnitsPerMicron]}]

  # The worst nets take the nearest spares
  set over {}
  foreach net [get_nets *] {
    set driver {}
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst < $limit || $driver eq {} || [get_property [get_cells -of_objects $driver] is_macro]} {
      continue
    }
    lappend over [list $worst [sta::sta_to_db_pin $driver]]
  }

  set count 0
  foreach entry [lsort -real -decreasing -index 0 $over] {
    lassign $entry worst source
    set long [$source getNet]
    if {[llength [$long getBTerms]] || [$long getSigType] eq "CLOCK"} {
      continue
    }
    lassign [eco_center [$source getInst]] x y
    set spares [eco_spares BUFx4_ASAP7_75t_L]
    if {![llength $spares]} {
      error "ECO: no unused spare BUFx4 is left for the slew of [$long getName]"
    }
    lassign [eco_nearest $spares $x $y] distance buffer
    if {$distance > $reach} {
      utl::info FLW 968 [format "ECO: %s at %.0f ps of slew, no spare BUFx4 within 25 um of its driver, routed again" \
        [$long getName] $worst]
      eco_touch $long
      incr count
      continue
    }
    set short [odb::dbNet_create $block eco_slew_[incr ::eco_slew_nets]]
    dict set ::eco_taken [$buffer getName] [$short getName]
    foreach iterm [$long getITerms] {
      if {$iterm ne $source} {
        eco_reconnect $iterm $short
      }
    }
    eco_reconnect [$buffer findITerm A] $long
    eco_reconnect [$buffer findITerm Y] $short
    utl::info FLW 967 [format "ECO: %s at %.0f ps of slew behind spare %s, %.1f um from its driver" \
      [$long getName] $worst [$buffer getName] [eco_microns $distance]]
    incr count
  }
  return $count
}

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

# pass_error stands among the read error flops and the read mux, which
# lie together some 60 um west of the pass state
eco_take_flop u_readout_ctrl.pass_error core_clk {u_readout_ctrl.error_pulse u_readout_ctrl.error_hold
  u_reg_block.error}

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

# The STATUS patch, on the spares that the drop status leaves. Its ports:
# end_aborted and end_last_error keep their A0 logic, which now feeds the
# patch, and take the patch's output on their D pins. reg_block's start
# pulse is read in its true sense, which the inverter on the flop's
# output carries to readout_ctrl.
set status [eco_read_patch $::env(B1_STATUS_PATCH)]
set status_bindings [dict create \
  core_rst_n_n {qn u_core_reset.leaf_rst_n[5]} \
  start_seen_n {qn u_readout_ctrl.start_seen} \
  state0_n {qn u_readout_ctrl.state[0]} \
  state1_n {qn u_readout_ctrl.state[1]} \
  end_aborted_next_a0 {d u_readout_ctrl.end_aborted} \
  end_aborted_next {d u_readout_ctrl.end_aborted} \
  end_last_error_next_a0 {d u_readout_ctrl.end_last_error} \
  end_last_error_next {d u_readout_ctrl.end_last_error} \
  error_pulse_next_a0 {d u_readout_ctrl.error_pulse} \
  pass_error_n {flop u_readout_ctrl.pass_error} \
  pass_error_next {flop u_readout_ctrl.pass_error}]
set inverters {}
foreach iterm [[[[eco_register u_reg_block.start] findITerm QN] getNet] getITerms] {
  if {![$iterm isOutputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
    lappend inverters [$iterm getInst]
  }
}
if {[llength $inverters] != 1} {
  error "ECO: u_reg_block.start has [llength $inverters] inverters on its output, not one"
}
dict set status_bindings start_net [list net [[[[lindex $inverters 0] findITerm Y] getNet] getName]]
eco_apply $status $status_bindings b1s 0

# STATUS reads take end_aborted, pass_error and end_last_error in place of
# reg_block's cfg_clk copies. A0 already carries end_aborted and
# end_last_error to the copies' logic beside the read mux, and each
# reader moves to the branch nearest it.
foreach {copy bit} {u_reg_block.aborted {qn u_readout_ctrl.end_aborted}
                    u_reg_block.error {flop u_readout_ctrl.pass_error}
                    u_reg_block.last_error {qn u_readout_ctrl.end_last_error}} {
  eco_drive_output loads $copy [eco_input_net {*}$bit [eco_center [eco_register $copy]]]
}

# Hold from scan_en
eco_enable_status A0
eco_enable_hold

eco_route
eco_parasitics

# Nets over the slew limit, which the patch's far spares left behind, in
# up to three rounds, since each round's routing moves other nets
for {set round 0} {$round < 3} {incr round} {
  set ::eco_touched {}
  global_route -start_incremental
  if {![eco_slew_buffers]} {
    global_route -end_incremental
    break
  }
  eco_route
  eco_parasitics
}
eco_status "B1"
eco_enable_status B1

# The kit has no antenna rules, so this check has nothing to judge
check_antennas

write_db $::env(RESULTS_DIR)/5_route.odb
eco_write_registers $::env(RESULTS_DIR)/b1_registers.txt
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
utl::info FLW 969 "ECO: B1 written"
