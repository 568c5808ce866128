# Abstract of a partition for the top, at one corner. Each corner
# takes a session of its own, because with several corners loaded every
# view gets the slow clock-to-output.

foreach lef $::env(ABSTRACT_LEFS) {
  read_lef $lef
}
foreach library $::env(ABSTRACT_LIBS) {
  read_liberty $library
}
read_db $::env(ABSTRACT_ODB)

# A routed partition is timed on its extracted wires and its built tree,
# so that the view carries the tree's insertion delay and the port budgets
# count from the tree's mean arrival
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
  set ::clock_tree_built 1
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The level's constraints without set_driving_cell, which is put out of
# action while they are read. The timing model would count the driving
# cell into every arc, and the top's port stages drive these pins anyway.
rename set_driving_cell level_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(LEVEL_SDC)
if {[info exists ::env(ABSTRACT_SPEF)]} {
  set_propagated_clock [all_clocks]
}
rename set_driving_cell {}
rename level_set_driving_cell set_driving_cell

# Source latency belongs to the top, not to the block
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER) $::env(ABSTRACT_LIB)
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
