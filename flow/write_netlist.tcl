# Netlist of a placed database for equivalence, without the taps
read_db $::env(ODB_FILE)
write_verilog -remove_cells {TAPCELL*} $::env(VERILOG_FILE)
