# Tile power grid: Metal1 rails, Metal4 straps, Metal5 straps as the pins
source flow/common.tcl
open_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 1.60 -spacing 2.00 -pitch 37.44 -offset 9.6
add_pdn_stripe -grid tile -layer Metal5 -width 3.00 -spacing 3.00 -pitch 30.24 -offset 7.56 -extend_to_boundary
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
pdngen

save_stage 6_power
