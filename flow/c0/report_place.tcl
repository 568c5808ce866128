# Placement summary of a C0 level, as A0 writes it

# A0's script writes under build/DESIGN_NAME, which holds A0's own
# results, so the name points at the level's own build folder (the one
# above the flow's work folder) while it runs
set design_name $::env(DESIGN_NAME)
set build_dir [file join $::env(PROJECT_ROOT) build]/
set level_dir [file dirname $::env(WORK_HOME)]
if {[string first $build_dir $level_dir] != 0} {
  error "placement summary: $level_dir is not under $build_dir"
}
set ::env(DESIGN_NAME) [string range $level_dir [string length $build_dir] end]
source $::env(FLOW_DIR)/report_place.tcl
set ::env(DESIGN_NAME) $design_name
