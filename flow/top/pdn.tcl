# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine grid on M1 to M6, M7 straps over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $::env(TOP_M7_WIDTH) -spacing $::env(TOP_M7_SPACING) \
  -pitch $::env(TOP_M7_PITCH) -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch break the deck's spacing rule, so space them explicitly
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the M7 straps to the partitions' M6 supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells cfe_partition -halo {0 0 0 0}
# V6 cuts at the default pitch break the deck's spacing rule, so space them explicitly
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
