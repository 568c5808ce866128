# Workload power of every instance of one sign-off run, for power_groups.py

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return [string trim $::env($name)]
}

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# Inputs
set libs [setting POWER_LIBS]
set database [setting POWER_ODB]
set spef [setting POWER_SPEF]
set port_sdc [setting POWER_PORT_SDC]
set mode_sdc [setting POWER_MODE_SDC]
set activity [setting POWER_ACTIVITY]
set srams [setting POWER_SRAMS]
set blocks [setting POWER_BLOCKS]
foreach path [concat $libs [list $database $spef $port_sdc $mode_sdc $activity]] {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

# The kit's own warnings on its output pins
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $database
read_spef $spef
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Loads and drivers of the ports, then the workload's toggle rates
source $port_sdc
# The activity file keeps its rates in an array of the namespace ::so
namespace eval ::so {}
source $activity

set scene [sta::cmd_scene]
set instances [get_cells *]
foreach instance $instances {
  set name [plain_name $instance]
  dict set power_of $name [sta::instance_power $instance $scene]
}

puts "power of [llength $instances] instances at [clock format [clock seconds] -format %T]"

# SRAM clock pins
# The timer gives no power per pin, so the SRAMs are computed again with
# their clock pins idle, and the difference is what those pins draw. Each
# change of activity has the timer propagate every activity again (over six
# minutes for the slice's three SRAMs one at a time), so every SRAM clock
# pin is stopped at once, and no other power is computed after that.
set sram_instances {}
foreach instance $instances {
  set cell [get_property $instance ref_name]
  if {$cell ni $srams} {
    continue
  }
  set clock_pins 0
  foreach pin [get_pins -of_objects $instance] {
    set library_pin [get_lib_pins -quiet $cell/[get_property $pin lib_pin_name]]
    if {$library_pin ne "" && [get_property $library_pin is_clock]} {
      sta::set_power_pin_activity $pin 0 0.5
      incr clock_pins
    }
  }
  if {$clock_pins == 0} {
    error "SRAM [plain_name $instance] has no clock pin"
  }
  lappend sram_instances $instance
}
set clock_pin_power {}
foreach instance $sram_instances {
  set name [plain_name $instance]
  set idle [lindex [sta::instance_power $instance $scene] 3]
  dict set clock_pin_power $name [expr {[lindex [dict get $power_of $name] 3] - $idle}]
}

puts "SRAM clock pins at [clock format [clock seconds] -format %T]"

# Clock network
# The mode's SDC is read only now, so that the power above is computed as
# sign-off computes it, from the port loads and the workload alone.
source $mode_sdc

# The run's SRAM and block views turn the arcs from their clock pins into
# combinational ones, and the clock would then run on from their outputs
# into the logic (361 of the slice's logic cells). Those clock pins are cut.
foreach instance $instances {
  set cell [get_property $instance ref_name]
  if {$cell ni $srams && $cell ni $blocks} {
    continue
  }
  foreach pin [get_pins -of_objects $instance] {
    set library_pin [get_lib_pins -quiet $cell/[get_property $pin lib_pin_name]]
    if {$library_pin ne "" && [get_property $library_pin is_clock]} {
      set_disable_timing $pin
    }
  }
}

puts "clock network at [clock format [clock seconds] -format %T]"
set clock_driver {}
foreach instance $instances {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [get_property $instance ref_name]]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      dict set clock_driver [plain_name $instance] 1
      break
    }
  }
}

# Table
set table [open [setting POWER_TABLE] w]
puts $table [join {instance cell clock_output internal_w switching_w leakage_w total_w clock_pin_w} \t]
set rows 0
foreach instance $instances {
  set name [plain_name $instance]
  set clock [expr {[dict exists $clock_driver $name] ? 1 : 0}]
  set pins [expr {[dict exists $clock_pin_power $name] ? [dict get $clock_pin_power $name] : 0}]
  puts $table [join [list $name [get_property $instance ref_name] $clock {*}[dict get $power_of $name] $pins] \t]
  incr rows
}
puts $table "END $rows"
close $table
puts "power table: $rows instances"
