# Top macros: the tiles in a row along the north edge, the memories in a row
# along the south edge with their pins turned north to the logic strip
source flow/common.tcl
open_stage 3_pins

set block [odb_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set db [ord::get_db]
set tile_width [microns [[$db findMaster nlm_tile] getWidth]]
set tile_height [microns [[$db findMaster nlm_tile] getHeight]]
set sram_width [microns [[$db findMaster $sram_master] getWidth]]

# Tiles, u_tile0 westmost
for {set k 0} {$k < 4} {incr k} {
  set x [expr {$core_left + $west_margin + $k * ($tile_width + $channel)}]
  place_macro -macro_name u_tile$k -location [list $x [expr {$core_top - $tile_height}]] -orientation R0 -exact
}

# Memories in the order of the data: pass one's next to the feeder in the
# west, then pass two's, then the row memory, which is also the order of their
# names. MX puts their pins on top.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend memories [$inst getName]
  }
}
set memories [lsort $memories]
set x [expr {$core_left + $sram_start}]
foreach memory $memories {
  place_macro -macro_name $memory -location [list $x $core_bottom] -orientation MX -exact
  set x [expr {$x + $sram_width + $sram_gap}]
}

# Legality: every macro placed by the lists above, inside the core, on the
# manufacturing grid and clear of every other macro
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    utl::error FLW 30 "macro [$inst getName] has no place"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 31 "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 32 "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 33 "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# No rows under the macros and their halos, so the channels stay empty
lassign $halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

save_stage 4_macros
