# Clock tree wires

# The platform estimates clock wires at 51 ohm/um, which is nearer M2 than
# the M4 to M6 that the tree is routed on, so the tree is built and timed
# on M5 (19 ohm/um).
set_wire_rc -clock -layer M5
