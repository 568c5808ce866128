# A0's ECO of the slice on its routed wires, then a round of hold repair
# from scan_en

source $::env(FLOW_DIR)/route_eco.tcl
eco_round enable enable
