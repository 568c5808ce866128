# Scan as A0 stitches it, then the SRAMs' clock gates fixed beside them

source $::env(FLOW_DIR)/scan_stitch.tcl

# SRAM clock gates
# Each gate goes on the free site nearest its SRAM's clock pin before the
# timing-driven placement and the tree. The tree builder then takes the
# gate as a sink with its SRAM behind it, so the gate's delay is part of
# the balance, and the short net behind it needs no buffer.
set blocked {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [[$inst getMaster] getType] ne "BLOCK"} {
    set box [$inst getBBox]
    dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set gates 0
foreach sram [$block getInsts] {
  if {![string match fakeram* [[$sram getMaster] getName]]} {
    continue
  }
  set clock_pin [$sram findITerm clk]
  set driver [net_driver [$clock_pin getNet]]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set gate [$driver getInst]
  if {[net_loads [$clock_pin getNet]] != 1} {
    error "SRAM gate: [$gate getName] drives [net_loads [$clock_pin getNet]] pins, not only [$sram getName]/clk"
  }
  set pin [$clock_pin getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  fix_near $gate $pin_x $pin_y blocked
  lassign [inst_center $gate] gate_x gate_y
  utl::info FLW 945 [format "SRAM gate: %s (%s) fixed %.2f um from %s/clk" [$gate getName] \
    [[$gate getMaster] getName] [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / double($dbu_per_micron)}] \
    [$sram getName]]
  incr gates
}
if {$gates != $::env(SRAM_GATES)} {
  error "SRAM gate: $gates SRAM clock pins behind a clock gate, not $::env(SRAM_GATES)"
}
