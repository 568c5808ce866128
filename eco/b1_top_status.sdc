# Timing of the top's STATUS patch as synthesis sees it (ps, fF)

create_clock -name core_clk -period 1066.667
create_clock -name cfg_clk -period 2133.333

# Register outputs come some 400 ps after the edge at the leaves, and A0's
# next states some gates later
set_input_delay 400 -clock core_clk [all_inputs]
set_input_delay 400 -clock cfg_clk [get_ports start_net]
set_input_delay 600 -clock core_clk [get_ports {end_aborted_next_a0 end_last_error_next_a0 error_pulse_next_a0}]
set_driving_cell -lib_cell SDFHx1_ASAP7_75t_L -pin QN [all_inputs]

set_output_delay 50 -clock core_clk [all_outputs]
set_load 4 [all_outputs]
set_max_fanout 4 [current_design]
