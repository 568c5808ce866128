# Test block whose clock is virtual, so that no sink sees a clock (ps, fF)

create_clock -name core_clk -period 500
set_case_analysis 0 [get_ports se]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay -clock core_clk -max 200 [get_ports din]
set_input_delay -clock core_clk -min 180 [get_ports din]
set_output_delay -clock core_clk -max 100 [get_ports dout]
set_output_delay -clock core_clk -min 0 [get_ports dout]
