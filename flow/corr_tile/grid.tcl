add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# the top lands its TopMetal1 straps on the Metal5 straps, which are the tile's supply pins
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 1.8 -spacing 1.8 -pitch 50.4 -offset 24.0
add_pdn_stripe -grid tile -layer Metal5 -width 2.4 -spacing 2.4 -pitch 50.4 -offset 24.0 -extend_to_boundary
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
