# Bank slice partition, functional mode (ps, fF)

# Clock
create_clock -name core_clk -period 1066.667 [get_ports core_clk]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan off
# scan_en is low in functional mode. The shift paths are timed in the shift
# mode at the scan clock.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM view exists only at the typical corner, so its cells carry twice
# the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Every port has the same budget, counted from the mean clock arrival at the
# registers. Its derivation stands in the budget file.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] bank_slice.budgets.sdc]
