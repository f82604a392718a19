# Top floorplan: the tile row along the north edge sets the width, the logic
# strip between it and the memory row gets the height that the area needs
source flow/common.tcl
open_stage 1_synth
check_constraints

# ABC buffers are left out of the count and rebuilt by repair later.
remove_buffers

set cell_area 0.0
foreach inst [[odb_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set needed [expr {$cell_area * $growth / $utilization}]

set db [ord::get_db]
set tile [$db findMaster nlm_tile]
set sram [$db findMaster $sram_master]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
lassign $halo halo_x halo_y
lassign $core_margin margin_x margin_y
set row_height 3.78

# Width from the tile row and the margins
set core_width [expr {$west_margin + 4 * $tile_width + 3 * $channel + $east_margin}]

# Rows beside the memories, beside the tiles (with the halo row below them),
# and the logic strip's full rows in between
set sram_rows [expr {int(ceil(($sram_height + $halo_y) / $row_height - 1e-6))}]
set tile_rows [expr {int(ceil(($tile_height + $halo_y) / $row_height - 1e-6))}]
set sram_row_width [expr {7 * $sram_width + 6 * $sram_gap + 2 * $halo_x}]
set tile_row_width [expr {4 * $tile_width + 3 * $channel + 2 * $halo_x}]
set partial [expr {$row_height * ($sram_rows * ($core_width - $sram_row_width) + $tile_rows * ($core_width - $tile_row_width))}]
set strip_rows [expr {max(0, int(ceil(($needed - $partial) / ($row_height * $core_width))))}]
set core_height [expr {($sram_rows + $strip_rows + $tile_rows) * $row_height}]
set free [expr {$partial + $strip_rows * $row_height * $core_width}]

set die_width [format %.2f [expr {$core_width + 2 * $margin_x}]]
set die_height [format %.2f [expr {$core_height + 2 * $margin_y}]]
set core_right [format %.2f [expr {$margin_x + $core_width}]]
set core_top [format %.2f [expr {$margin_y + $core_height}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y $core_right $core_top]
puts [format "logic %.0f um2, free area %.0f um2 for %.0f needed, strip of %d rows, core %.2f x %.2f um, die %s x %s um" \
  $cell_area $free $needed $strip_rows $core_width $core_height $die_width $die_height]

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
