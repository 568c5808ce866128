# Readout engine top, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1066.667 [get_ports core_clk]

# cfg_clk is core_clk divided by two outside the block. It is declared as a
# generated clock on its own port, so that every path between the two clocks
# is timed as one synchronous domain.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_ports cfg_clk]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan off
# scan_en is low in functional mode. The shift paths are timed in the shift
# mode at the scan clock.
set_case_analysis 0 [get_ports scan_en]

# Constant slice outputs
# Segment lengths are multiples of 8 bytes, so each slice ties ann_len[2:0]
# to zero and its view has no arc for them. The spine flops behind these
# pins always hold 0.
set_case_analysis 0 [get_pins {u_bank*/ann_len[0] u_bank*/ann_len[1] u_bank*/ann_len[2]}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views exist only at the typical corner, so their cells carry twice
# the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, because the
# controllers and the DMA share our clock root and are balanced to it.
source /opt/signoff/sdc.tcl

# Interfaces on core_clk
set core_outside [at_mean_arrival core_clk]

# Memory channels
set memory_inputs [get_ports -filter "direction == input" mem*]
set memory_outputs [get_ports -filter "direction == output" mem*]
set_input_delay {*}$core_outside -max 430 $memory_inputs
set_input_delay {*}$core_outside -min 0 $memory_inputs
set_output_delay {*}$core_outside -max 430 $memory_outputs
set_output_delay {*}$core_outside -min 0 $memory_outputs

# Output stream
set_input_delay {*}$core_outside -max 535 [get_ports dma_tready]
set_input_delay {*}$core_outside -min 0 [get_ports dma_tready]
set stream_outputs [get_ports -filter "direction == output" dma_*]
set_output_delay {*}$core_outside -max 535 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Core reset
set_input_delay {*}$core_outside -max 430 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# Scan
# The top's chain on cfg_clk is budgeted on core_clk as well. cfg_clk rises on
# every other core_clk edge, so this only tightens its check.
set_input_delay {*}$core_outside -max 430 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max 430 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Interfaces on cfg_clk
set cfg_outside [at_mean_arrival cfg_clk]

# Register interface
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$cfg_outside -max 960 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 960 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# Register reset
set_input_delay {*}$cfg_outside -max 430 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]
