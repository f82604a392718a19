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
# Repair after the tree and at global route adds buffers where the strip is
# already full. At 0.75 the strip's middle stood at 80 to 86% in 100 um bins
# after placement, and legalization put repair's buffers and moved flops up
# to 365 um from where repair had timed them (record 017): a buf_1 that
# repair had placed beside its loads drove 0.68 pF from 850 um away. 0.6
# leaves room beside each cell, and the strip's empty east end takes the
# spread.
set place_density 0.6

# Clock tree and repair
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
# A clock gate whose registers span more than this in x gets a tree for each
# group of its registers within the span (see split_gated_clocks)
set gated_group_span 300.0
# Clock taps: the trim buffer put ahead of an early tap, and the delay that
# one such buffer adds there (slow corner)
set trim_cell sg13g2_buf_2
set trim_stage 0.1
# The memories' clock leads the registers' by this much. The read-data
# registers stand at the memories' pins, so the read path needs little of
# the lead, and the address and data inputs lose all of it: with the
# branch's own 2.1 ns lead the routed top read +2.86 ns on the read paths
# and -0.17 ns on the inputs (record 018).
set memory_lead 0.9
# Repeater spacing of the trunk's feed, in um
set feed_spacing 400.0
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
# With the clock trunk and the read-data registers at the memories' pins,
# 36 gcells overflowed horizontally (13 on Metal3, 21 on Metal5) across the
# strip at x = 576 to 655 um, so both are derated less again.
set route_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1}
set detail_route_threads 8
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
# The detailed route here gives the ECO stage its extraction, and that
# stage repairs on it and routes the whole block again, so global route may
# hand over a few long nets that its estimates missed: on the first top with
# the new trunk the worst were three column-bus inputs at -1.03 ns, behind one
# buffer driving 0.68 pF from the block tags to the west margin.
set route_slack_allowance 1.1

# Flow-only exception
# The flow leaves scan_en free (flow/common.tcl), and its input delay counts
# from clk, so its paths to pclk's flops have no common period with it and
# read -6.7 ns, which repair cannot mend and which hid every real miss. Every
# sign-off mode holds scan_en constant, so these paths do not exist there;
# the flow drops them wherever it reads the functional SDC.
proc flow_only_exceptions {} {
  if {[llength [get_clocks -quiet pclk]]} {
    set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
  }
}

# Read-data registers
# A memory's output may drive 64 fF, and its clock-to-output takes most of
# the cycle, so each register that takes a memory output directly is moved
# right above its pin after global placement; detailed placement then
# legalizes it there.
proc after_global_placement {} {
  global sram_master halo
  set moved 0
  foreach inst [[odb_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set top [expr {[[$inst getBBox] yMax] + [dbu [lindex $halo 1]]}]
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set box [$iterm getBBox]
      foreach load [[$iterm getNet] getITerms] {
        set register [$load getInst]
        if {![$load isInputSignal] || ![string match sg13g2_*df* [[$register getMaster] getName]]} continue
        $register setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $top
        incr moved
      }
    }
  }
  puts "read-data registers moved to their memory pins: $moved"
}

# Clock structure
# clk gets a trunk of its own, laid out from the floorplan. A feed of
# repeaters runs from the west pin along the middle of the logic strip to the
# middle of the tile row. There the trunk splits into two matched branches,
# one to the middle of each pair of tiles, and each of those into two taps
# right below the tiles' clock pins. A tap drives its tile's pin and the two
# regions of the strip beside it: one root for the region's registers and one
# for its clock gates, each the start of a tree that the tree builder adds.
# The memories get an early branch from the trunk's middle, since their read
# path binds and their address has time to spare.
# Each tile's registers are clocked the tile's own insertion delay (its
# Liberty view's max_clock_tree_path at the slow corner) after its pin. The
# regions' trees are shorter, so trim buffers go ahead of a region's roots,
# once for the region, until its registers are clocked with the tiles'.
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

proc clock_buffer {name input x y} {
  set block [odb_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Gated trees
# The tree builder's H-tree over a gate's registers spread along the strip
# (each block tag entry's 87 registers over 1.7 mm) left leaf buffers over
# 1 mm from their registers, and a clock-pin slew of 327.8 ps at the typical
# corner (record 017). A gate whose registers span more than gated_group_span
# in x drives a buffer beside it, and that buffer drives one buffer at the
# middle of each group of registers within the span. The tree builder then
# builds a tree under each group's buffer, and not under the gate.
proc split_gated_clocks {} {
  global gated_group_span gated_tree_nets
  set block [odb_block]
  set gated_tree_nets {}
  set gate_index 0
  set groups_made 0
  foreach inst [$block getInsts] {
    if {![string match *slgcp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set sinks [lsort -integer -index 0 [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      list [lindex [[$iterm getInst] getLocation] 0] $iterm
    }]]
    set groups {}
    set group {}
    set first 0
    foreach sink $sinks {
      lassign $sink x iterm
      if {[llength $group] && $x - $first > [dbu $gated_group_span]} {
        lappend groups $group
        set group {}
      }
      if {![llength $group]} {
        set first $x
      }
      lappend group $iterm
    }
    lappend groups $group
    if {[llength $groups] < 2} {
      lappend gated_tree_nets [$net getName]
      continue
    }
    lassign [$inst getLocation] gx gy
    set drive [clock_buffer clock_gated_${gate_index}_drive $net $gx $gy]
    set k 0
    foreach group $groups {
      lassign [centroid $group] cx cy
      set group_net [clock_buffer clock_gated_${gate_index}_group_$k $drive $cx $cy]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $group_net
      }
      lappend gated_tree_nets [$group_net getName]
      incr k
      incr groups_made
    }
    incr gate_index
  }
  puts "gated trees: $gate_index gates split into $groups_made groups"
}

proc before_clock_tree {} {
  global sram_master memory_clocks tile_clocks clock_regions feed_spacing
  set block [odb_block]
  split_gated_clocks
  set clock_net [[$block findBTerm clk] getNet]

  # Tile and memory pins leave the net
  set memory_clocks {}
  set tile_clocks {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $sram_master} {
      set iterm [$inst findITerm A_CLK]
      lappend memory_clocks $iterm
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

  # Geometry: the pins from west to east, the trunk's height in the strip
  set pins [lsort -integer -index 0 [lmap iterm $tile_clocks {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $iterm
  }]]
  set xs [lmap pin $pins {lindex $pin 0}]
  set strip_bottom [tcl::mathfunc::max {*}[lmap iterm $memory_clocks {[[$iterm getInst] getBBox] yMax}]]
  set strip_top [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
  set y [expr {($strip_bottom + $strip_top) / 2}]
  set west [expr {([lindex $xs 0] + [lindex $xs 1]) / 2.0}]
  set east [expr {([lindex $xs 2] + [lindex $xs 3]) / 2.0}]
  set middle [expr {($west + $east) / 2.0}]

  # Sinks by region: west or east of the nearest tile pin
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set x [lindex [[$iterm getInst] getLocation] 0]
    set distances [lmap pin_x $xs {expr {abs($x - $pin_x)}}]
    set tile [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set region [expr {2 * $tile + ($x >= [lindex $xs $tile])}]
    set kind [expr {[string match *slgcp* [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
    dict lappend sinks "$region $kind" $iterm
  }

  # Feed from the pin to the trunk's middle
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set net [clock_buffer clock_feed_0 $clock_net [expr {[$pin_box xMax] + [dbu 20.0]}] [$pin_box yMin]]
  set stages [expr {int(ceil(($middle - [$pin_box xMax]) / [dbu $feed_spacing]))}]
  for {set k 1} {$k < $stages} {incr k} {
    set net [clock_buffer clock_feed_$k $net [expr {[$pin_box xMax] + $k * ($middle - [$pin_box xMax]) / $stages}] $y]
  }
  set root [clock_buffer clock_trunk_root $net $middle $y]

  # Memory branch: one buffer at each memory's clock pin
  set memory_xs [lmap iterm $memory_clocks {lindex [[$iterm getInst] getLocation] 0}]
  set branch [clock_buffer memory_clock_root $root \
    [expr {([tcl::mathfunc::min {*}$memory_xs] + [tcl::mathfunc::max {*}$memory_xs]) / 2}] $strip_bottom]
  set k 0
  foreach iterm $memory_clocks {
    set box [$iterm getBBox]
    $iterm connect [clock_buffer memory_clock_leaf_$k $branch [$box xMin] [expr {[$box yMax] + [dbu 4.0]}]]
    incr k
  }

  # Branches and taps
  set taps {}
  foreach side {west east} center [list $west $east] pair {{0 1} {2 3}} {
    set net [clock_buffer clock_branch_${side}_repeater $root [expr {($middle + $center) / 2}] $y]
    set net [clock_buffer clock_branch_$side $net $center $y]
    foreach tile $pair {
      lappend taps [clock_buffer clock_tap_$tile $net [lindex $xs $tile] $y]
    }
  }

  # Tile pins, and the roots of each region's trees
  set clock_regions {}
  foreach pin $pins tap $taps tile {0 1 2 3} {
    lassign $pin x pin_y iterm
    $iterm connect [clock_buffer tile_clock_$tile $tap $x [expr {$pin_y - [dbu 12.0]}]]
    foreach region [list [expr {2 * $tile}] [expr {2 * $tile + 1}]] {
      foreach kind {registers gates} {
        if {![dict exists $sinks "$region $kind"]} continue
        set members [dict get $sinks "$region $kind"]
        # Liberty's fanout limit of 8 binds a root of gates too
        for {set first 0} {$first < [llength $members]} {incr first 8} {
          set group [expr {$kind eq "gates" ? [lrange $members $first [expr {$first + 7}]] : $members}]
          set name clock_region_${region}_${kind}_[expr {$first / 8}]
          lassign [centroid $group] cx cy
          set net [clock_buffer $name $tap $cx $cy]
          foreach member $group {
            $member disconnect
            $member connect $net
          }
          lappend clock_regions [list $region $tile $kind [$block findInst $name]]
          if {$kind eq "registers"} break
        }
      }
    }
  }
  detailed_placement -max_displacement {1000 1000}
  global_connect
  puts "clock trunk: [llength $taps] taps, [llength $clock_regions] region roots, feed of $stages stages"
}

# Nets that the tree builder builds trees from: the regions' roots, every
# clock gate's output or its groups' buffers, and pclk
proc clock_tree_nets {} {
  global clock_regions
  set nets [list pclk]
  foreach entry $clock_regions {
    set root [lindex $entry 3]
    if {[lindex $entry 2] eq "registers"} {
      lappend nets [[[$root findITerm X] getNet] getName]
    }
  }
  global gated_tree_nets
  return [concat $nets $gated_tree_nets]
}

# Mean late arrival of clk at the flip-flops below one root, slow corner
proc mean_register_arrival {root} {
  set sum 0.0
  set count 0
  set queue [list [[$root findITerm X] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*df* $master]} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
      } elseif {[[$inst getMaster] getType] eq "CORE" && [$inst findITerm X] ne "NULL" || [string match *slgcp* $master]} {
        set out [[$inst findITerm [expr {[string match *slgcp* $master] ? "GCLK" : "X"}]] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  if {!$count} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Trim buffers ahead of every region root and tile pin buffer that is early
# against the latest of them, in rounds, since a trim buffer is measured only
# once it is placed. A round on extracted parasitics is the last, since the
# new buffers' wires are not extracted until the block is routed again.
proc clock_trim {name rounds} {
  global clock_regions trim_cell trim_stage build sram_master memory_lead
  set block [odb_block]
  if {![info exists clock_regions]} {
    set clock_regions [find_clock_regions]
  }
  set insertion [tile_insertion_delay]
  set report [open $build/reports/$name.clock_taps.txt w]
  for {set round 1} {$round <= $rounds} {incr round} {
    set arrivals {}
    foreach entry $clock_regions {
      set arrival [mean_register_arrival [lindex $entry 3]]
      if {$arrival ne ""} {
        lappend arrivals [lindex $entry 3] $arrival
      }
    }
    foreach tile {0 1 2 3} {
      set inst [$block findInst tile_clock_$tile]
      lappend arrivals $inst [expr {[get_property [get_pins u_tile$tile/clk] arrival_max_rise] + $insertion}]
    }
    # The memories are trimmed to the target less their lead, and so do not
    # set the target.
    set memory_arrival 0.0
    set memory_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "name == A_CLK"]
    foreach pin $memory_pins {
      set memory_arrival [expr {$memory_arrival + [get_property $pin arrival_max_rise] / [llength $memory_pins]}]
    }
    # The target is set in the first round only: a later round's latest
    # root can be one that a trim buffer took a little past it.
    if {$round == 1} {
      set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    }
    lappend arrivals [$block findInst memory_clock_root] [expr {$memory_arrival + $memory_lead}]
    puts $report [format "round %d: target %.3f ns" $round $target]
    set added 0
    foreach {inst arrival} $arrivals {
      set count [expr {max(0, int(floor(($target - $arrival) / $trim_stage + 0.5)))}]
      puts $report [format "  %-34s %.3f ns, %d trim buffers" [$inst getName] $arrival $count]
      for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell $trim_cell -load_pins [get_pins [$inst getName]/A] \
          -buffer_name clock_trim_[$inst getName]_
        incr added
      }
    }
    if {!$added || $round == $rounds} break
    detailed_placement -max_displacement {1000 1000}
    estimate_parasitics -placement
  }
  close $report
}

# The regions' roots of a saved database, found by their names
proc find_clock_regions {} {
  set regions {}
  foreach inst [[odb_block] getInsts] {
    if {[regexp {^clock_region_(\d+)_(registers|gates)_\d+$} [$inst getName] -> region kind]} {
      lappend regions [list $region [expr {$region / 2}] $kind $inst]
    }
  }
  return $regions
}

# Tap delays again on the routed block's extraction
proc before_eco_repair {} {
  clock_trim 12_eco 1
}

# Memory input buffers
# A memory's input pin allows 0.595 ns of slew at the slow corner. Repair
# buffers such a net from its estimate, and the route's last stretch along
# the memory's pin row then came out up to 0.09 ns over (record 018). A pin
# whose slew is over three quarters of the limit gets a buffer of its own,
# which the insertion places at the pin.
# Repair of test_mode's net
# repair_design leaves a net under case analysis alone, and test_mode runs
# 4 mm from its port to the tiles' pins, where global routing gave it up to
# 3.8 ns of slew against the views' bound of 0.25 ns. The case is lifted
# while repair runs, on whatever parasitics the caller has set.
proc repair_test_mode {args} {
  unset_case_analysis [get_ports test_mode]
  repair_design {*}$args
  set_case_analysis 0 [get_ports test_mode]
}

proc after_eco_repair {} {
  global sram_master eco_slew_margin eco_cap_margin
  repair_test_mode -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  set memories [get_cells -hierarchical -filter "ref_name == $sram_master"]
  set buffered 0
  foreach pin [get_pins -of_objects $memories -filter "direction == input"] {
    if {[get_property $pin slew_max] <= 0.45} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name memory_input_
    incr buffered
  }
  puts "memory input buffers: $buffered"
}

# Far leaves
# The tree builder's leaf nets can take a register far from their buffer: a
# region's tree over the east margin and the strip gave one leaf with five
# registers beside its buffer and one 1 mm away (0.34 ns of slew at the slow
# corner on global-route estimates). Such a register moves to the nearest
# leaf net of the same tree whose buffer is within the limit and that has
# room under Liberty's fanout limit of 8. Only registers move: a buffer's
# input on a leaf net could land on the net that the buffer drives.
proc regroup_far_leaves {limit} {
  set block [odb_block]
  set limit [dbu $limit]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$driver eq "" || !$flops} continue
    if {![regexp {^clkbuf_(?:leaf_)?[0-9_]+(?:_f)?_(.+)$} [$driver getName] -> tree]} continue
    set box [$driver getBBox]
    dict lappend leaves $tree [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set moved 0
  set left 0
  dict for {tree nets} $leaves {
    foreach entry $nets {
      lassign $entry net dx dy
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} continue
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $dx) + abs($y - $dy) <= $limit} continue
        set best ""
        set best_distance $limit
        foreach other $nets {
          lassign $other other_net ox oy
          if {$other_net eq $net || [llength [$other_net getITerms]] > 8} continue
          set distance [expr {abs($x - $ox) + abs($y - $oy)}]
          if {$distance <= $best_distance} {
            set best $other_net
            set best_distance $distance
          }
        }
        if {$best eq ""} {
          incr left
          puts "far leaf register left: [[$iterm getInst] getName], [microns [expr {abs($x - $dx) + abs($y - $dy)}]] um from its leaf buffer"
          continue
        }
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
  puts "far leaf registers moved: $moved, left: $left"
}

proc after_clock_tree {} {
  regroup_far_leaves 250.0
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  clock_trim 9_cts 3
  global_connect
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

  # Diodes beside the memories' inputs
  # The router's antenna check leaves out the memory's own metal behind each
  # input (ANTENNAPARTIALMETALAREA, up to 14.5 um2 on a 0.2 um2 gate, a ratio
  # of 72 of the 200 allowed), so a net that climbs to Metal4 near the memory
  # and runs its Metal3 there first can break the rule in the GDS. A diode
  # beside every input that a distant cell drives joins the pin on Metal2.
  global sram_master
  set memory_diodes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set memory_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set near 0
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set driver [$other getBBox]
        set distance [expr {abs(([$driver xMin] + [$driver xMax]) / 2 - $x) + abs(([$driver yMin] + [$driver yMax]) / 2 - $y)}]
        if {$distance < [dbu 20.0]} {
          set near 1
        }
      }
      if {$near} continue
      if {$y >= [$memory_box yMax] - 10} {
        set y [expr {[$memory_box yMax] + [dbu 2.0]}]
      } else {
        set y [expr {[$memory_box yMin] - [dbu 6.0]}]
      }
      set diode [odb::dbInst_create $block $master memory_antenna_$memory_diodes]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr memory_diodes
    }
  }
  puts "antenna diodes at memory inputs: $memory_diodes"
  estimate_parasitics -placement
  repair_test_mode
  detailed_placement -max_displacement {1000 1000}

  # Wire capacitance of the estimates
  # Global route puts the strip's long nets on Metal5, where the platform's
  # estimate takes 0.086 fF/um. Extraction of the first routed top read about
  # 0.2 fF/um on the worst path's Metal5 wires (0.19 on 945 um, 0.22 on
  # 379 um), so the estimates take 0.2 there.
  set_layer_rc -layer Metal5 -capacitance 2.0E-04

  # Tap delays on global-route parasitics, from a first route
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
  clock_trim 10_global_route 1
  detailed_placement -max_displacement {1000 1000}
  check_placement -verbose
  global_connect
}

# Closure on the routed database
# Margins in percent for slew and capacitance, in ns for slack. A port hold
# miss without room for a delay cell gets a plain buffer, which adds about
# 40 ps at the fast corner.
# The strip's long nets came out of the ECO's route with up to 14% more slew
# and 4% more capacitance than repair had estimated at 10%, and repaired
# paths up to 0.15 ns slower (record 018).
set eco_slew_margin 20
set eco_cap_margin 20
set eco_setup_margin 0.1
set eco_hold_margin 0.05
set eco_rounds 2
set eco_trim_cell sg13g2_buf_1
set eco_trim_room 0.15
set eco_antenna_margin 30
