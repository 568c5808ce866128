# Top clock trunk, built ahead of the tree builder
#
# core_clk enters on the north edge. Two BUFx12 carry it straight down over
# the formatter (M7 is the only free layer there) to the channel between
# the rows, where it splits: the formatter's clock pin directly, and one
# branch buffer for slices 0 and 1 and one for slices 2 and 3. The top's
# own registers stay on the port's net. The tree builder then builds their
# tree from the port, keeps the trunk as it stands, and counts the trunk
# and the partitions' own trees (their views' clock tree path) as the
# insertion delay of the trunk's first buffer, so that it balances the top
# against the partitions. A trial that gave the tree builder only a root
# net behind the trunk left the gated branches unbalanced: the top's
# registers then spread from 390 to 690 ps at SS.
#
# cfg_clk has a tree of its own, which clock_balance.tcl delays to meet
# core_clk's after the tree is built.

source $::env(FLOW_DIR)/cts.tcl
source $::env(FLOW_DIR)/floorplan_procs.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc um {dbu_value} {
  return [microns $dbu_value]
}

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffer at a point (database units), left for the clock tree's own
# legalisation to settle on a free site
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
  return $output
}

# Sinks of the clock port before any buffer: the partitions' clock pins
# and the top's own registers and clock gates
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set partition_pins {}
set register_pins {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    dict set partition_pins [[$iterm getInst] getName] $iterm
  } else {
    lappend register_pins $iterm
  }
}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_formatter} {
  if {![dict exists $partition_pins $name]} {
    error "clock trunk: no core_clk pin on $name"
  }
}

# The channel between the slices' row and the formatter
set slice_box [[$block findInst u_bank1] getBBox]
set formatter_box [[$block findInst u_formatter] getBBox]
set channel_y [expr {([$slice_box yMax] + [$formatter_box yMin]) / 2}]

# Trunk from the port down to the channel, where it splits midway between
# the slices' clock pins
proc pin_centre {iterm} {
  return [centre_of [$iterm getBBox]]
}
lassign [pin_centre [dict get $partition_pins u_bank0]] bank0_x
lassign [pin_centre [dict get $partition_pins u_bank1]] bank1_x
lassign [pin_centre [dict get $partition_pins u_bank2]] bank2_x
lassign [pin_centre [dict get $partition_pins u_bank3]] bank3_x
set split_x [expr {($bank1_x + $bank2_x) / 2}]
lassign [centre_of [$port getBBox]] port_x port_y
set row_height [expr {round([row_height] * $dbu)}]
set north_net [trunk_buffer clock_trunk_north $trunk_master $port_x [expr {$port_y - 4 * $row_height}] $port_net]
set channel_net [trunk_buffer clock_trunk_channel $trunk_master $split_x [expr {$channel_y - $row_height / 2}] $north_net]

# Branches east and west along the channel
set west_net [trunk_buffer clock_trunk_west $trunk_master [expr {($bank0_x + $bank1_x) / 2}] \
  [expr {$channel_y - $row_height / 2}] $channel_net]
set east_net [trunk_buffer clock_trunk_east $trunk_master [expr {($bank2_x + $bank3_x) / 2}] \
  [expr {$channel_y - $row_height / 2}] $channel_net]
foreach {name net} [list u_bank0 $west_net u_bank1 $west_net u_bank2 $east_net u_bank3 $east_net u_formatter $channel_net] {
  set iterm [dict get $partition_pins $name]
  $iterm disconnect
  $iterm connect $net
}

utl::info FLW 920 "Clock trunk: [dict size $partition_pins] partition pins on the trunk,\
  [llength $register_pins] top sinks left to the tree builder"
