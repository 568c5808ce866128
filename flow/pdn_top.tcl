# Top power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails in the channels, M7 straps over the whole die, and M8 and M9 for
# power alone. With each rail's M8 and M9 straps 40 um apart, sign-off read
# a static drop of 4.7% on VDD and 5.0% on VSS in the middle of the
# formatter (limit 2%): the formatter's current ran up to 20 um along the
# 0.544 um M7 straps (0.74 ohm a um) and 20 um along M8 to the nearest M9
# strap. Each rail now has an M8 strap every 10 um and an M9 strap every
# 20 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $::env(TOP_STRAP_WIDTH) -spacing $::env(TOP_STRAP_WIDTH) \
  -pitch $::env(TOP_STRAP_PITCH) -offset $::env(TOP_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
# The stack from the rails to M7 puts its V6 cuts in one row under each
# M7 strap. At the default pitch they stand 34 nm apart, under the deck's
# 45 nm (V6.S.1-2-3: 24,401 markers at the first sign-off), so they go at
# 0.078 um, which leaves 46 nm.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

# V8 cuts at the default pitch break the GDS check, so they are spread to
# 0.114 um
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: V6 cuts at the default pitch stand 34 nm apart, under the
# deck's 45 nm, so they go at 0.078 um
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {bank_slice formatter} \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
