# Nets of the A0 top that the B1 patch reads (eco/find_nets.py)

# Register writes and reads of words 0x002 and 0x003, with their handshake
# flops mostly set, so that the strobes are often true
prefer u_reg_port.write_addr 11 3 0x001
prefer u_reg_port.read_addr 11 3 0x001
likely u_reg_port.aw_full u_reg_port.w_full u_reg_port.write_strb[0] u_reg_port.ar_full u_cfg_reset.leaf_rst_n

# IRQ_STATUS written with byte 0: the strobe of the write-one-to-clear
equal status_strobe q("u_reg_port.aw_full") & q("u_reg_port.w_full") & zero("u_reg_port.write_addr", 11, 4) & q("u_reg_port.write_addr[3]") & n(q("u_reg_port.write_addr[2]")) & q("u_reg_port.write_strb[0]")

# The load of the IRQ_ENABLE bits: a write of byte 0, or the reset
equal enable_load (q("u_reg_port.aw_full") & q("u_reg_port.w_full") & zero("u_reg_port.write_addr", 11, 4) & q("u_reg_port.write_addr[3]") & q("u_reg_port.write_addr[2]") & q("u_reg_port.write_strb[0]")) | n(q("u_cfg_reset.leaf_rst_n"))

# Reads of words 0x000 to 0x00f
equal read_page zero("u_reg_port.read_addr", 11, 4)
