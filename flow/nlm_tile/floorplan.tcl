# Tile floorplan: a square core sized from the synthesized cell area
source flow/common.tcl
open_stage 1_synth
check_constraints

# ABC buffers are left out of the count and rebuilt by repair later.
remove_buffers

set cell_area 0.0
foreach inst [[odb_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Core side on the site grid, die with a margin for the port buffers
set site_width 0.48
set row_height 3.78
set side [expr {sqrt($cell_area * $growth / $utilization)}]
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]
lassign $core_margin margin_x margin_y
set die_width [format %.2f [expr {$core_width + 2 * $margin_x}]]
set die_height [format %.2f [expr {$core_height + 2 * $margin_y}]]
set core_right [format %.2f [expr {$margin_x + $core_width}]]
set core_top [format %.2f [expr {$margin_y + $core_height}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y $core_right $core_top]
puts [format "cell area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Ties
foreach {cell port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

save_stage 2_floorplan
