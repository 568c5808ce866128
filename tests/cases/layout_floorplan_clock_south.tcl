# Written by tests/cases/layout_cases.py. Edit that script and run it again.
# The clocks on the south edge
place_pin_row [ports_matching mem*_r* mem*_ar* core_clk cfg_clk] south 1 99
place_pin_row [ports_matching reg_* core_rst_n cfg_rst_n dma_*] north 1 99
place_pin_row [ports_matching scan_en scan_in*] west 1 79
place_pin_row [ports_matching scan_out*] east 1 79
