# Timing of the scheduler's patch as synthesis sees it (ps, fF)

create_clock -name core_clk -period 1066.667

# Register outputs come some 380 ps after the edge at the leaves. The pick
# is the end of the scheduler's one-cycle path.
set_input_delay 380 -clock core_clk [all_inputs]
set_input_delay 900 -clock core_clk [get_ports pick_net]
set_input_delay 430 -clock core_clk [get_ports bypass_n]
set_input_delay 320 -clock core_clk [get_ports {picked_n pass_run_n[*]}]
set_driving_cell -lib_cell SDFHx1_ASAP7_75t_L -pin QN [all_inputs]

# force_n takes over the readers of force_oldest_q, at the start of the
# pick's own path, so it must settle about as early as that flop did
set_output_delay 50 -clock core_clk [all_outputs]
set_output_delay 560 -clock core_clk [get_ports force_n]
set_load 4 [all_outputs]
set_load 12 [get_ports force_n]
set_max_fanout 4 [current_design]
