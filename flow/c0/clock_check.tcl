# SRAM clock pins after the tree: each right behind its own clock gate,
# and its arrival against the flops' mean at the slow corner

set block [ord::get_db_block]

# Mean arrival at the flops of core_clk
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins -rise_clock core_clk -edge_triggered] {
  if {[get_property [$pin instance] is_macro]} {
    continue
  }
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
if {$count == 0} {
  error "SRAM clock: no flops on core_clk"
}
set flop_mean [expr {$sum / $count}]

set faults 0
foreach sram [$block getInsts] {
  if {![string match fakeram* [[$sram getMaster] getName]]} {
    continue
  }
  set driver NULL
  foreach iterm [[[$sram findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set pin [get_pins [$sram getName]/clk]
  set arrival [get_property $pin arrival_max_rise]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set source [expr {$driver eq "NULL" ? "nothing" : [[[$driver getInst] getMaster] getName]}]
    utl::warn FLW 947 "SRAM clock: [$sram getName]/clk is driven by $source, not by its clock gate"
    incr faults
    continue
  }
  utl::info FLW 946 [format "SRAM clock: %s/clk behind %s at %.1f ps, %+.1f ps from the flops' mean of %.1f ps, slew %.1f ps (slow corner)" \
    [$sram getName] [[$driver getInst] getName] $arrival [expr {$arrival - $flop_mean}] $flop_mean \
    [get_property $pin slew_max]]
}
if {$faults > 0} {
  error "SRAM clock: $faults SRAM clock pins not right behind a clock gate"
}
