# Top power grid: Metal1 rails, TopMetal1 and TopMetal2 over the whole core,
# Metal5 across the memories' Metal4 supply pins, and the tiles' Metal5 pins
# joined from TopMetal1
source flow/common.tcl
open_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.00 -spacing 3.00 -pitch 75.60 -offset 36.00
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -spacing 5.00 -pitch 75.60 -offset 13.60 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Memories
# Metal5 stripes cross the memories' upright Metal4 supply pins. At a 30 um
# pitch they leave four fifths of Metal5 over the memory row to the strip's
# horizontal wires; at 12 um they left a third, and the strip overflowed.
define_pdn_grid -name memories -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.00 -spacing 2.00 -pitch 30.00 -offset 4.00
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# Tiles
define_pdn_grid -name tiles -macro -cells nlm_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

pdngen

save_stage 6_power
