# Hold cells of one routed level sorted by the endpoints they delay

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return [string trim $::env($name)]
}

proc say {text} {
  puts $text
  puts $::report $text
}

# Hold cells are the repair's own instances, named hold<N>
proc is_hold {instance} {
  return [regexp {^hold[0-9]+$} [get_name $instance]]
}

proc pins_on {pin direction} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set found {}
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq $direction} {
      lappend found $other
    }
  }
  return $found
}

# Endpoints behind a hold cell, through any hold cells after it
proc sinks_of {instance} {
  set sinks {}
  set pending [list $instance]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending cell]
    if {[dict exists $seen [get_full_name $cell]]} {
      continue
    }
    dict set seen [get_full_name $cell] 1
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      foreach load [pins_on $output input] {
        set owner [$load instance]
        if {[is_hold $owner]} {
          lappend pending $owner
        } else {
          lappend sinks [list pin $load]
        }
      }
      foreach port [get_ports -quiet -of_objects [get_nets -quiet -of_objects $output]] {
        if {[get_property $port direction] eq "output"} {
          lappend sinks [list port [get_name $port]]
        }
      }
    }
  }
  return $sinks
}

# Driver ahead of a hold cell, through any hold cells before it
proc source_of {instance} {
  set cell $instance
  for {set depth 0} {$depth < 200} {incr depth} {
    set input [lindex [get_pins -quiet -of_objects $cell -filter "direction == input"] 0]
    if {$input eq ""} {
      return [list none ""]
    }
    set net [get_nets -quiet -of_objects $input]
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input"} {
        return [list port [get_name $port]]
      }
    }
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set owner [$driver instance]
    if {![is_hold $owner]} {
      return [list pin $driver]
    }
    set cell $owner
  }
  error "hold chain longer than 200 cells ahead of [get_full_name $instance]"
}

# Port input buffers count as the port
proc from_port {source} {
  lassign $source kind object
  if {$kind eq "port"} {
    return 1
  }
  if {$kind eq "pin"} {
    set name [get_name [$object instance]]
    if {[regexp {^input[0-9]+$} $name]} {
      return 1
    }
  }
  return 0
}

proc class_of {instance} {
  set sinks [sinks_of $instance]
  if {![llength $sinks]} {
    error "hold cell [get_full_name $instance] drives no endpoint"
  }
  set kinds {}
  foreach sink $sinks {
    lassign $sink kind object
    if {$kind eq "port"} {
      if {[string match scan_out* $object]} {
        dict set kinds scan 1
      } else {
        dict set kinds port_output 1
      }
      continue
    }
    set owner [$object instance]
    set cell [get_property $owner ref_name]
    set pin [get_property $object lib_pin_name]
    if {[regexp {^output[0-9]+$} [get_name $owner]]} {
      dict set kinds port_output 1
    } elseif {$pin eq "SI"} {
      dict set kinds scan 1
    } elseif {[string match fakeram* $cell]} {
      dict set kinds sram_input 1
    } elseif {$cell in $::partitions} {
      dict set kinds partition_pin 1
    } else {
      dict set kinds register 1
    }
  }
  if {[dict exists $kinds scan]} {
    return scan
  }
  if {[from_port [source_of $instance]]} {
    return port_input
  }
  foreach class {partition_pin sram_input port_output register} {
    if {[dict exists $kinds $class]} {
      return $class
    }
  }
}

set level [setting HOLD_LEVEL]
set ::partitions {bank_slice formatter}
file mkdir [file dirname [setting HOLD_REPORT]]
set ::report [open [setting HOLD_REPORT] w]

foreach path [concat [setting HOLD_LIBS] [setting HOLD_NETLIST] [setting HOLD_SPEF] [setting HOLD_SDC]] {
  if {![file readable $path]} {
    error "missing input $path"
  }
}
foreach path [setting HOLD_LIBS] {
  read_liberty $path
}
read_verilog [setting HOLD_NETLIST]
link_design $level
read_spef [setting HOLD_SPEF]
set ::clock_tree_built 1
read_sdc [setting HOLD_SDC]
set_propagated_clock [all_clocks]

# Power at the typical corner with the timer's default activity: inputs
# toggle at 0.1 of the clock, propagated through the logic
set corner [sta::cmd_corner]
set classes {port_input partition_pin sram_input scan port_output register}
foreach class $classes {
  dict set count $class 0
  dict set area $class 0.0
  dict set power $class 0.0
}
set total 0
foreach instance [get_cells *] {
  if {![is_hold $instance]} {
    continue
  }
  incr total
  set class [class_of $instance]
  set cell [get_property $instance ref_name]
  set library_cell [get_lib_cells -quiet */$cell]
  if {$library_cell eq ""} {
    error "no Liberty cell for [get_full_name $instance] ($cell)"
  }
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + [get_property [lindex $library_cell 0] area]}]
  set inst_power [sta::instance_power $instance $corner]
  dict set power $class [expr {[dict get $power $class] + [lindex $inst_power 3]}]
  dict incr masters_$class $cell
}
if {$total == 0} {
  say "$level: no hold cells"
}

say [format "%-14s %7s %10s %10s  %s" class cells "area um2" "power uW" "cells by kind"]
foreach class $classes {
  set kinds {}
  if {[info exists masters_$class]} {
    foreach {cell number} [lsort -stride 2 -index 1 -integer -decreasing [set masters_$class]] {
      lappend kinds "[regsub {_ASAP7_75t_.*} $cell {}] $number"
    }
  }
  say [format "%-14s %7d %10.1f %10.2f  %s" $class [dict get $count $class] [dict get $area $class] \
    [expr {[dict get $power $class] * 1e6}] [join $kinds {, }]]
}
say [format "%-14s %7d" total $total]
close $::report
