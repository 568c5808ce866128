# Floorplan gate: macros, supplies and constraints
source $::env(FLOW_DIR)/checks.tcl
stop_on_faults floorplan [concat [macro_faults] [supply_faults 1] [sdc_faults]]
