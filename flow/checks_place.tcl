# Placement gate: the same, and every endpoint constrained now that the
# scan chains are stitched. Cells added by placement get their supplies
# first.
source $::env(FLOW_DIR)/checks.tcl
global_connect
stop_on_faults "global placement" \
  [concat [macro_faults] [supply_faults 0] [sdc_faults] [unconstrained_faults]]
