# Top settings used by several stages

# Size
set utilization 0.52
# The strip's height is set by its horizontal routing as much as by its
# area. At 1.2 (28 rows) global route overflowed along the strip, and at 1.5
# with the wider die of the grown tile (32 rows) it did not converge either;
# 38 rows routed with no overflow. 1.75 gives about 40.
set growth 1.75
set core_margin {9.6 7.56}
set west_margin 72.0
set east_margin 40.32
set channel 9.6
set sram_start 360.0
set sram_gap 9.6
set halo {4.8 3.78}

# Routing
set signal_layers {Metal2 Metal5}
set supply_layer TopMetal2

# Scan chains: clock, start and end
# The clk chains run through the four tiles, which the RTL links in series,
# and continue from u_tile3 through the top's own flops.
set scan_chains {
  clk u_tile3/scan_out[0] scan_out[0]
  clk u_tile3/scan_out[1] scan_out[1]
  clk u_tile3/scan_out[2] scan_out[2]
  clk u_tile3/scan_out[3] scan_out[3]
  pclk scan_in[4] scan_out[4]
}

# Placement
set place_density 0.75

# Clock tree and repair
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
# Leaf balancing: the buffer put ahead of an early leaf, and the delay that
# one such buffer adds there (slow corner, placement estimates)
set leaf_pad_cell sg13g2_buf_2
set leaf_pad_stage 0.1
set setup_margin 0.1
set hold_margin 0.05
# Port paths get a delay cell where hold is under port_hold_margin after the
# tree: routing took one tile output 0.08 ns below its placement estimate.
set port_hold_margin 0.15
set port_hold_cell sg13g2_dlygate4sd1_1
set port_hold_room 0.5

# Routing
# Metal3 carries the strip's long horizontal buses, and Metal2 and Metal4 the
# feeder's wires up the west margin beside tile 0's pins, so all three are
# derated less than in the tile (at 0.65 and 0.15, 19 gcells overflowed
# there; at 0.5 and 0.1 on the taller tile, whose lowest west pins sit 55 um
# above its edge, 8 gcells did where all the feeder's wires pass below them).
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.15}
set detail_route_threads 8
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set route_slack_allowance 0.15

# Memory clock branch
# The memories leave the tree builder's macro tree and get a branch of their
# own that starts at the register tree's root, so they are clocked early. Their
# read path is the one that binds, and their address has time to spare. One
# buffer stands at each memory's clock pin, to keep the slew there sharp.
# Flow-only exception
# The flow leaves scan_en free (flow/common.tcl), and its input delay counts
# from clk, so its paths to pclk's flops have no common period with it and
# read -6.7 ns, which repair cannot mend and which hid every real miss. Every
# sign-off mode holds scan_en constant, so these paths do not exist there;
# the flow drops them in the stages that repair. An exception set in a
# session survives the SDC being read again.
proc flow_only_exceptions {} {
  if {[llength [get_clocks -quiet pclk]]} {
    set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
  }
}

proc before_clock_tree {} {
  global sram_master memory_clocks tile_clocks
  flow_only_exceptions
  set memory_clocks {}
  set tile_clocks {}
  foreach inst [[odb_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $sram_master} {
      set iterm [$inst findITerm A_CLK]
      lappend memory_clocks $iterm [$iterm getNet]
      $iterm disconnect
    } elseif {$name eq "nlm_tile"} {
      set iterm [$inst findITerm clk]
      lappend tile_clocks $iterm
      $iterm disconnect
    }
  }
  if {[llength $tile_clocks] != 4} {
    utl::error FLW 61 "found [llength $tile_clocks] tile clock pins, not 4"
  }
}

proc after_clock_tree {} {
  global memory_clocks
  set block [odb_block]
  set root [$block findNet clk_regs]
  if {$root eq "NULL"} {
    utl::error FLW 60 "the register tree's root net clk_regs is missing"
  }
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set branch [odb::dbNet_create $block memory_clock]
  set xs {}
  foreach {iterm net} $memory_clocks {
    lappend xs [lindex [[$iterm getInst] getLocation] 0]
  }
  set driver [odb::dbInst_create $block $master memory_clock_root]
  [$driver findITerm A] connect $root
  [$driver findITerm X] connect $branch
  set sram_box [[lindex $memory_clocks 0] getBBox]
  $driver setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] [$sram_box yMax]
  $driver setPlacementStatus PLACED
  set k 0
  foreach {iterm net} $memory_clocks {
    set leaf [odb::dbInst_create $block $master memory_clock_leaf_$k]
    set leaf_net [odb::dbNet_create $block memory_clock_$k]
    [$leaf findITerm A] connect $branch
    [$leaf findITerm X] connect $leaf_net
    $iterm connect $leaf_net
    set box [$iterm getBBox]
    $leaf setLocation [$box xMin] [expr {[$box yMax] + [dbu 4.0]}]
    $leaf setPlacementStatus PLACED
    incr k
  }
  tile_clock_trunk
  balance_register_leaves
  tile_trunk_align
  global_connect
}

# Tile clock trunk
# Each tile's registers are clocked the tile's own insertion delay (its
# Liberty view's max_clock_tree_path at the slow corner) after its clk pin.
# The tree builder would put the four pins on its macro tree together with
# the clock gates. Instead the pins get a trunk of their own: a buffer at the
# middle of the tile row, a repeater halfway to each half's middle, a buffer
# there, and a buffer right below each pin. The four branches have the same
# shape, so the pins are clocked together. The trunk starts where the
# register tree does, and buffers go ahead of the trunk until the tiles'
# registers are clocked with the top's registers' mean arrival.
proc tile_insertion_delay {} {
  global tile_views
  set file [open $tile_views/nlm_tile_slow.lib]
  set text [read $file]
  close $file
  if {![regexp {pin\("?clk"?\)(.*?)\n    \}} $text -> clk_pin]
      || ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $clk_pin -> delay]} {
    utl::error FLW 62 "$tile_views/nlm_tile_slow.lib gives clk no max_clock_tree_path"
  }
  return $delay
}

proc trunk_buffer {name input x y} {
  set block [odb_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

proc tile_clock_trunk {} {
  global tile_clocks build
  set block [odb_block]
  set root_buffer [[$block findNet clk_regs] getFirstOutput]
  if {$root_buffer eq "NULL"} {
    utl::error FLW 64 "the register tree's root net clk_regs has no driver"
  }
  set source [[[$root_buffer getInst] findITerm A] getNet]

  # Pins from west to east, all on one row
  set pins [lsort -integer -index 0 [lmap iterm $tile_clocks {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $iterm
  }]]
  lassign [lindex $pins 0] x0 y
  lassign [lindex $pins 1] x1
  lassign [lindex $pins 2] x2
  lassign [lindex $pins 3] x3
  set y [expr {$y - [dbu 12.0]}]
  set west [expr {($x0 + $x1) / 2.0}]
  set east [expr {($x2 + $x3) / 2.0}]
  set middle [expr {($west + $east) / 2.0}]

  set head [trunk_buffer tile_trunk_root $source $middle $y]
  set west_net [trunk_buffer tile_trunk_west_repeater $head [expr {($middle + $west) / 2}] $y]
  set west_net [trunk_buffer tile_trunk_west $west_net $west $y]
  set east_net [trunk_buffer tile_trunk_east_repeater $head [expr {($middle + $east) / 2}] $y]
  set east_net [trunk_buffer tile_trunk_east $east_net $east $y]
  set k 0
  foreach pin $pins feed [list $west_net $west_net $east_net $east_net] {
    lassign $pin x pin_y iterm
    $iterm connect [trunk_buffer tile_clock_$k $feed $x $y]
    incr k
  }

  set ::tile_trunk_stages 0
  set report [open $build/reports/9_cts.tile_clocks.txt w]
  close $report
  tile_trunk_align
}

# Mean late arrival of clk at the top's own flip-flops, slow corner
proc top_register_mean {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [list $count [expr {$sum / $count}]]
}

# Delay ahead of the trunk, one buffer at a time, while the tiles' registers
# would be clocked earlier than the top's mean less half a stage. Run once the
# trunk is built and again after leaf balancing.
proc tile_trunk_align {} {
  global tile_clocks build
  set block [odb_block]
  lassign [top_register_mean] count mean
  set insertion [tile_insertion_delay]
  set root [$block findInst tile_trunk_root]
  lassign [$root getLocation] x y
  set report [open $build/reports/9_cts.tile_clocks.txt a]
  puts $report [format "top registers: %d, mean arrival %.3f ns; tile insertion %.3f ns" $count $mean $insertion]
  while 1 {
    estimate_parasitics -placement
    set arrivals [lmap iterm $tile_clocks {get_property [get_pins [[$iterm getInst] getName]/clk] arrival_max_rise}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%d buffers ahead: tile clk pins %s ns, tile registers at about %.3f ns" $::tile_trunk_stages \
      [join [lmap a $arrivals {format %.3f $a}] " "] [expr {$latest + $insertion}]]
    set ::tile_register_arrival [expr {$latest + $insertion}]
    if {$latest + $insertion > $mean - 0.06 || $::tile_trunk_stages >= 12} break
    # One more buffer between the source and the trunk's root
    set previous [[$root findITerm A] getNet]
    [$root findITerm A] disconnect
    set width [[$root getMaster] getWidth]
    [$root findITerm A] connect [trunk_buffer tile_trunk_delay_$::tile_trunk_stages $previous \
      [expr {$x + $width / 2}] [expr {$y - [dbu 3.78] * ($::tile_trunk_stages + 1)}]]
    incr ::tile_trunk_stages
  }
  close $report
}

# Antenna diodes at the tiles' edges
# The tile's abstract gives its pins no antenna values, so the router's
# repair cannot see the gates behind a tile input, nor whether a tile output
# reaches its top-level wire through a diffusion. Before global routing a
# diode goes beside each tile input that a top-level cell or port drives, and
# beside each top-level gate that a tile output drives. Nets from tile to
# tile cross a channel only and get none.
proc before_global_route {} {
  global build
  flow_only_exceptions
  set block [odb_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes 0
  set protected {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nlm_tile"} continue
    set tile_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set top_loads {}
      set top_driven 0
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} continue
        if {[$other isInputSignal]} {
          lappend top_loads $other
        } else {
          set top_driven 1
        }
      }
      if {[llength [$net getBTerms]]} {
        set top_driven 1
      }
      set targets {}
      if {[$iterm isInputSignal] && $top_driven} {
        lappend targets $iterm
      } elseif {[$iterm isOutputSignal]} {
        set targets $top_loads
      }
      foreach target $targets {
        if {[dict exists $protected $target]} continue
        dict set protected $target 1
        set box [$target getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        # A tile pin's diode stands just outside the tile's edge
        if {[$target getInst] eq $inst} {
          if {$x <= [$tile_box xMin] + 10} {
            set x [expr {[$tile_box xMin] - [dbu 6.0]}]
          } elseif {$x >= [$tile_box xMax] - 10} {
            set x [expr {[$tile_box xMax] + [dbu 6.0]}]
          }
          if {$y <= [$tile_box yMin] + 10} {
            set y [expr {[$tile_box yMin] - [dbu 8.0]}]
          }
        }
        set diode [odb::dbInst_create $block $master tile_antenna_$diodes]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes
      }
    }
  }
  puts "antenna diodes at tile edges: $diodes"
  detailed_placement -max_displacement {1000 1000}
  check_placement -verbose
  global_connect
}

# Leaf balancing
# The tree builder leaves the top's registers spread over about 0.9 ns: the
# feeder's registers up the west margin beside tile 0 hang on long branches
# and come last, and the tiles' registers come later still. Each leaf buffer
# whose registers are clocked more than a stage ahead of the later of the
# latest leaves and the tiles' registers gets buffers in front of it, so that
# the top's registers and the tiles' are clocked together.
proc register_leaves {} {
  set leaves {}
  foreach inst [[odb_block] getInsts] {
    # clk's leaves only: the tree builder names each after its root net
    if {![string match clkbuf_leaf_* [$inst getName]] || [string match *pclk* [$inst getName]]} continue
    set sum 0.0
    set count 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      # Flip-flops only: a leaf of clock gates feeds trees of its own
      if {![$iterm isInputSignal] || ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} continue
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {![llength $pin] || ![sta::is_clock $pin]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival < -1e9} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
    if {$count} {
      lappend leaves [list $inst [expr {$sum / $count}]]
    }
  }
  return $leaves
}

proc balance_register_leaves {} {
  global build leaf_pad_cell leaf_pad_stage
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set leaves [register_leaves]
  set arrivals [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
  # The target is the later of the leaves' 95th percentile and the arrival
  # that the trunk gives the tiles' registers.
  set target [lindex $arrivals [expr {int(0.95 * ([llength $arrivals] - 1))}]]
  set target [expr {max($target, $::tile_register_arrival)}]
  set report [open $build/reports/9_cts.leaves.txt w]
  puts $report [format "%d leaves, mean arrival %.3f to %.3f ns, tiles' registers at about %.3f ns, target %.3f ns" \
    [llength $leaves] [lindex $arrivals 0] [lindex $arrivals end] $::tile_register_arrival $target]
  # Rounds: pads are legalized before their delays are measured, and a leaf
  # still a stage early after a round gets more in the next.
  set padded {}
  set stages 0
  for {set round 1} {$round <= 4} {incr round} {
    set added 0
    foreach leaf $leaves {
      lassign $leaf inst arrival
      set count [expr {int(floor(($target - $arrival) / $leaf_pad_stage))}]
      for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell $leaf_pad_cell -load_pins [get_pins [$inst getName]/A] \
          -buffer_name leaf_pad_$stages
        incr stages
        incr added
        dict set padded [$inst getName] 1
      }
    }
    if {!$added} break
    detailed_placement -max_displacement {1000 1000}
    estimate_parasitics -placement
    set leaves [register_leaves]
    set arrivals [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
    puts $report [format "round %d: %d buffers added, %d leaves padded with %d in all: mean arrival %.3f to %.3f ns" \
      $round $added [dict size $padded] $stages [lindex $arrivals 0] [lindex $arrivals end]]
  }
  close $report
}
