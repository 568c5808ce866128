# Before the tree: A0's clock wire setting, and the nets from the SRAMs'
# clock gates to their SRAMs held as they are

source $::env(FLOW_DIR)/cts.tcl

# The tree builder roots a tree of its own behind every clock gate, which
# put a BUFx12 between each SRAM's gate and its clock pin. Held as they
# are, these nets make it balance each SRAM pin through its gate, with the
# delay ahead of the gate. Repair leaves them alone as well.
set held 0
foreach sram [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$sram getMaster] getName]]} {
    continue
  }
  set net [[$sram findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set_dont_touch [get_nets [string map {\[ \\[ \] \\]} [$net getName]]]
      incr held
    }
  }
}
utl::info FLW 948 "SRAM clock: $held nets from a clock gate to an SRAM held as they are"
