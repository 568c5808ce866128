# Formatter partition, scan shift mode (ps, fF)

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift
# No case analysis holds scan_en: it is timed like the other inputs, at the
# scan budget below, to every scan-enable and clock-gate test-enable pin,
# so that its rise before the shift and its fall after it are checked for
# setup at SS and for hold at FF. The chains and the functional paths are
# both timed on the scan clock.

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM view exists only at the typical corner, so its cells carry twice
# the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival
# Every port takes the scan budget. The tester holds the functional ports
# while it shifts, and they are timed all the same so that no path is left
# untimed.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

set scan_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -max 3000 $scan_inputs
# As in functional mode, every input comes from a flop of the top
set_input_delay {*}$scan_outside -min 20 $scan_inputs

set_output_delay {*}$scan_outside -max 3000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
