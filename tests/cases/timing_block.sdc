# Test block for the clock report and flat timing (ps, fF)

create_clock -name core_clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports se]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay -clock core_clk -max 200 [get_ports din]
set_input_delay -clock core_clk -min 180 [get_ports din]
set_output_delay -clock core_clk -max 100 [get_ports dout]
set_output_delay -clock core_clk -min 0 [get_ports dout]
