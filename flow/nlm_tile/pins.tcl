# Tile pins: buses west to east on Metal3, each east pin on its west partner's
# track, and the clock, reset, tile number and scan on the south edge
source flow/common.tcl
open_stage 2_floorplan

set die [[odb_block] getDieArea]
set core [[odb_block] getCoreArea]
set die_width [microns [$die xMax]]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Edge order, south to north
set west_pins [concat [bus_bits col_in_data 126] col_in_valid col_in_first [bus_bits col_in_shift 4] \
  [bus_bits chain_in_data 48] [bus_bits ret_out_data 48]]
set east_pins [concat [bus_bits col_out_data 126] col_out_valid col_out_first [bus_bits col_out_shift 4] \
  [bus_bits chain_out_data 48] [bus_bits ret_in_data 48]]

proc pin_centre_y {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Spread evenly on whole Metal3 tracks, centred on the core
set track 0.42
set pitch [expr {floor($core_height / [llength $west_pins] / $track) * $track}]
set span [expr {$pitch * ([llength $west_pins] - 1)}]
set first [expr {round(($core_bottom + ($core_height - $span) / 2.0) / $track) * $track}]
foreach west $west_pins east $east_pins {
  place_pin -pin_name $west -layer Metal3 -location [list 0.40 $first] -pin_size {0.80 0.20} -placed_status
  place_pin -pin_name $east -layer Metal3 -location [list [expr {$die_width - 0.40}] $first] -pin_size {0.80 0.20} -placed_status
  set first [expr {$first + $pitch}]
}

# South edge
# Each chain enters at a quarter's left and leaves at its right, where the
# scan stage starts and ends it.
proc south_pin {name x} {
  set x [expr {round($x / 0.48) * 0.48}]
  place_pin -pin_name $name -layer Metal2 -location [list $x 0.40] -pin_size {0.20 0.80} -placed_status
}
set chains [expr {[llength $scan_chains] / 3}]
set quarter [expr {$core_width / $chains}]
for {set k 0} {$k < $chains} {incr k} {
  south_pin "scan_in\[$k\]" [expr {$core_left + ($k + 0.25) * $quarter}]
  south_pin "scan_out\[$k\]" [expr {$core_left + ($k + 0.75) * $quarter}]
}
set middle [expr {$core_left + $core_width / 2.0}]
set offset -19.2
foreach name {test_mode scan_en clk rst_n tile_id[0] tile_id[1]} {
  south_pin $name [expr {$middle + $offset}]
  set offset [expr {$offset + 9.6}]
}

# Return bus feedthroughs
# Each bit gets a buffer at both pins, since buffer_ports leaves out a port
# that drives only another port. Repair adds the repeaters in between.
for {set i 0} {$i < 48} {incr i} {
  set bterm [[odb_block] findBTerm "ret_in_data\[$i\]"]
  set y [microns [pin_centre_y $bterm]]
  set east [expr {$die_width - 10.0}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$bterm getNet] getName]] \
    -location [list $east $y] -buffer_name return_east_$i
  set bterm [[odb_block] findBTerm "ret_out_data\[$i\]"]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$bterm getNet] getName]] \
    -location [list 10.0 $y] -buffer_name return_west_$i
}

# Every port must have been placed by the lists above.
foreach bterm [[odb_block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 10 "port [$bterm getName] has no place"
  }
}

save_stage 3_pins
