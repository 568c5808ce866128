# Scan flops in place of the plain flops, right after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDF|^ICG|^fakeram} $master_name]} {
    continue
  }
  if {[regexp {^(DFFL|DFFASR|DHL|DLL|DFFHQx)} $master_name]} {
    error "scan: [$inst getName] is a $master_name, which has no scan twin"
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_$flavour"]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFHx${size} in flavour $flavour"
  }

  # SDFHx* has the pins of DFFHQNx* and the same inverted output QN, plus
  # SE and SI. The instance cannot take the new master in place, because
  # the pin counts differ, so it is built anew under its own name. SI
  # stays open until the chains are stitched.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Scan port flops
# The top registers every scan port next to its pin, so a partition's chain
# passes through a flop of the top at each end. The flops that take a
# scan_in port or a partition's scan_out get their data net on their scan
# input as well: they shift as in functional mode, and the stitcher leaves
# them alone. The flop by the scan_out pin of one of the top's own chains
# takes its data from the flop by scan_in, so its scan input stays open for
# the stitcher, which ends that chain in it.
proc data_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[data_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set port_nets {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend port_nets [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend port_nets [$iterm getNet]
    }
  }
}
set port_flops 0
foreach net $port_nets {
  foreach flop [data_loads $net] {
    [$flop findITerm SI] connect [[$flop findITerm D] getNet]
    incr port_flops
  }
}

# Clock gates keep their test enable on scan_en
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [[$inst findITerm SE] getNet]
    if {$test_enable ne $scan_enable} {
      error "scan: clock gate [$inst getName] has its test enable off scan_en"
    }
  }
}

utl::info FLW 901 "Scan: $swapped flops swapped to SDFH, $port_flops of them scan port flops"
