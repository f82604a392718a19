# Top pins: the streams on the south edge beside the memory row, the APB,
# clocks, resets and scan on the west edge below the tile row
source flow/common.tcl
open_stage 2_floorplan

set core [[odb_block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set sram_width [microns [[[ord::get_db] findMaster $sram_master] getWidth]]
lassign $halo halo_x halo_y

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# South edge, west to east: data bit 0 first, then valid, ready, last, user
proc south_pins {names centre} {
  set pitch 2.40
  set x [expr {round(($centre - $pitch * ([llength $names] - 1) / 2.0) / 0.48) * 0.48}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list $x 0.40] -pin_size {0.20 0.80} -placed_status
    set x [expr {$x + $pitch}]
  }
}
set input_stream [concat [bus_bits s_axis_tdata 64] s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser]
set output_stream [concat [bus_bits m_axis_tdata 64] m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser]
set sram_west [expr {$core_left + $sram_start - $halo_x}]
set sram_east [expr {$core_left + $sram_start + 7 * $sram_width + 6 * $sram_gap + $halo_x}]
south_pins $input_stream [expr {($core_left + $west_margin + $sram_west) / 2.0}]
south_pins $output_stream [expr {($sram_east + $core_right) / 2.0}]

# West edge, south to north from the strip's bottom
set west_pins [concat [bus_bits scan_in 5] [bus_bits scan_out 5] scan_en test_mode \
  rst_n clk presetn pclk apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 8] \
  [bus_bits apb_pwdata 32] [bus_bits apb_prdata 32] apb_pready apb_pslverr]
set y [expr {round(($core_bottom + 10.0) / 0.42) * 0.42}]
foreach name $west_pins {
  place_pin -pin_name $name -layer Metal3 -location [list 0.40 $y] -pin_size {0.80 0.20} -placed_status
  set y [expr {$y + 2.10}]
}

foreach bterm [[odb_block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 10 "port [$bterm getName] has no place"
  }
}

save_stage 3_pins
