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

# Clock gates keep their test enable on scan_en
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [[$inst findITerm SE] getNet]
    if {$test_enable ne $scan_enable} {
      error "scan: clock gate [$inst getName] has its test enable off scan_en"
    }
  }
}

utl::info FLW 901 "Scan: $swapped flops swapped to SDFH"
