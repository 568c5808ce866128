# Nets of the A0 bank slice that the B1 patch reads (eco/find_nets.py)

# The scheduler's pick loads grant_q
enable pick u_read_scheduler.grant_q[*
