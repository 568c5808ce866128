# Timing of the top's patch as synthesis sees it (ps, fF)

create_clock -name core_clk -period 1066.667
create_clock -name cfg_clk -period 2133.333

# Register outputs come some 400 ps after the edge at the leaves, and the
# strobes and the read page some gates later
set_input_delay 400 -clock cfg_clk [all_inputs]
set_input_delay 600 -clock cfg_clk [get_ports {status_strobe_net enable_load_net read_page_net}]
set_input_delay 400 -clock core_clk [get_ports {core_rst_n_n spine_drop_n[*] drop_step_n[*]}]
set_driving_cell -lib_cell SDFHx1_ASAP7_75t_L -pin QN [all_inputs]

# The spine's drop flags come from the far ends of the die
set_output_delay 50 -clock cfg_clk [all_outputs]
set_output_delay 300 -clock core_clk [get_ports drop_hold_next]
set_load 4 [all_outputs]
set_max_fanout 4 [current_design]
