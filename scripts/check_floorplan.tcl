# Holds a placed level and the flow's settings to the floorplan and scan targets.
# Run from the project's root:
#   LEVEL=nlm_tile openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
# CHECK_DB names another database than the level's placed one.
# LEVEL=nlm_top_spares judges the top with spare cells on its final database
# as nlm_top. Its spare cells are held to the spare list (SPARE_LIST names
# another than build/nlm_top_spares/spares.txt) instead of the chains.

set spare_list ""
if {$::env(LEVEL) eq "nlm_top_spares"} {
  set ::env(LEVEL) nlm_top
  set spare_list build/nlm_top_spares/spares.txt
  if {[info exists ::env(SPARE_LIST)]} {
    set spare_list $::env(SPARE_LIST)
  }
}

source flow/common.tcl
source flow/scan_chains.tcl

set database $build/8_detail_place.odb
if {$spare_list ne ""} {
  set database build/nlm_top_spares/final.odb
}
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_views
read_db $database
read_constraints
set block [odb_block]
set failures 0

proc judge {passed what} {
  global failures
  if {$passed} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

# Targets
if {$level eq "nlm_tile"} {
  set target_utilization 0.58
  set target_growth 1.435
  set most_placed 0.66
  set top_signal_layer Metal4
  set top_supply_layer Metal5
  set chain_count {clk 4}
} else {
  set target_utilization 0.52
  set target_growth 1.75
  set most_placed 0.62
  set top_signal_layer Metal5
  set top_supply_layer TopMetal2
  set chain_count {clk 4 pclk 1}
}

# Synthesized logic area, buffers and macros left out
proc synthesized_area {} {
  global build
  set area 0.0
  set file [open $build/logs/1_synth.stat.txt]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s+\d+\s+([0-9.Ee+]+)\s+(sg13g2_\S+)$} $line -> cells_area cell]} {
      if {![string match sg13g2_buf_* $cell]} {
        set area [expr {$area + $cells_area}]
      }
    }
  }
  close $file
  return $area
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Flow settings
judge [expr {$utilization == $target_utilization && $growth == $target_growth}] \
  "settings: utilization $utilization and growth $growth"
judge [expr {[lindex $signal_layers 1] eq $top_signal_layer}] \
  "settings: signals route up to [lindex $signal_layers 1] (target $top_signal_layer)"
judge [expr {$supply_layer eq $top_supply_layer}] \
  "settings: supply pins on $supply_layer (target $top_supply_layer)"

# Size and utilization
# The free area is what the rows offer, after cuts for macros and halos.
set free_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set free_area [expr {$free_area + [$row getSiteCount] * [microns [$site getWidth]] * [microns [$site getHeight]]}]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set needed [expr {[synthesized_area] * $target_growth / $target_utilization}]
judge [expr {$free_area >= 0.99 * $needed && $free_area <= 1.10 * $needed}] \
  [format "size: free core area %.0f um2 for %.0f um2 needed" $free_area $needed]
judge [expr {$placed_area / $free_area <= $most_placed}] \
  [format "utilization: %.1f%% placed (at most %.0f%%)" [expr {100 * $placed_area / $free_area}] [expr {100 * $most_placed}]]

# Keep-outs
set outside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
judge [expr {$outside == 0}] "keep-outs: $outside cells outside the core"

# Pins
proc pin_side {bterm} {
  global die
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} { lappend sides west/$layer }
      if {[$box xMax] >= [$die xMax]} { lappend sides east/$layer }
      if {[$box yMin] <= [$die yMin]} { lappend sides south/$layer }
      if {[$box yMax] >= [$die yMax]} { lappend sides north/$layer }
    }
  }
  return [lsort -unique $sides]
}

proc pin_centre_y {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Expected side of each signal port, by pattern
if {$level eq "nlm_tile"} {
  set sides {
    col_in_* west/Metal3 chain_in_* west/Metal3 ret_out_* west/Metal3
    col_out_* east/Metal3 chain_out_* east/Metal3 ret_in_* east/Metal3
    clk south/Metal2 rst_n south/Metal2 tile_id* south/Metal2 scan_* south/Metal2 test_mode south/Metal2
  }
} else {
  set sides {
    s_axis_* south/Metal2 m_axis_* south/Metal2
    apb_* west/Metal3 clk west/Metal3 pclk west/Metal3 rst_n west/Metal3 presetn west/Metal3
    scan_* west/Metal3 test_mode west/Metal3
  }
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} { set expected $side; break }
  }
  if {[pin_side $bterm] ne $expected} {
    lappend misplaced "$name [pin_side $bterm] (not $expected)"
  }
}
judge [expr {[llength $misplaced] == 0}] "pin sides: [llength $misplaced] misplaced [lrange $misplaced 0 4]"

if {$level eq "nlm_tile"} {
  # Partners across the tile share a track, so that channels route straight.
  set partners {col_in_data col_out_data col_in_valid col_out_valid col_in_first col_out_first
    col_in_shift col_out_shift chain_in_data chain_out_data ret_out_data ret_in_data}
  set apart {}
  foreach {west east} $partners {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string first $west $name] != 0} continue
      set partner [$block findBTerm [string replace $name 0 [expr {[string length $west] - 1}] $east]]
      set y [pin_centre_y $bterm]
      if {$partner eq "NULL" || [pin_centre_y $partner] != $y || $y % [dbu 0.42] != 0} {
        lappend apart $name
      }
    }
  }
  judge [expr {[llength $apart] == 0}] "pin tracks: [llength $apart] west pins off their east partner's track [lrange $apart 0 4]"
}

if {$level eq "nlm_top"} {
  # Tiles: a row along the north edge, u_tile0 westmost, channels of 12 um at
  # most, a west margin of 65 um at least
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "nlm_tile"} {
      lappend tiles [list [[$inst getBBox] xMin] $inst]
    }
  }
  set tiles [lmap item [lsort -integer -index 0 $tiles] {lindex $item 1}]
  set names [lmap inst $tiles {$inst getName}]
  judge [expr {$names eq {u_tile0 u_tile1 u_tile2 u_tile3}}] "tiles: west to east $names"
  set tile_problems {}
  set previous ""
  foreach inst $tiles {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} { lappend tile_problems "[$inst getName] turned [$inst getOrient]" }
    if {[$box yMax] != [$core yMax]} { lappend tile_problems "[$inst getName] off the north edge" }
    if {$previous ne "" && [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]] > 12.0} {
      lappend tile_problems "channel before [$inst getName] wider than 12 um"
    }
    set previous $inst
  }
  set west_margin_um [microns [expr {[[[lindex $tiles 0] getBBox] xMin] - [$core xMin]}]]
  if {$west_margin_um < 65.0} { lappend tile_problems "west margin $west_margin_um um" }
  judge [expr {[llength $tile_problems] == 0}] "tile row: [llength $tile_problems] problems [lrange $tile_problems 0 4]"

  # Memories: a row along the south edge, pins turned north, pass one's in
  # the west, then pass two's, then the row memory
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend memories [list [[$inst getBBox] xMin] $inst]
    }
  }
  set memories [lmap item [lsort -integer -index 0 $memories] {lindex $item 1}]
  set names [lmap inst $memories {$inst getName}]
  set memory_problems {}
  if {[llength $memories] != 7 || $names ne [lsort $names]} { lappend memory_problems "order $names" }
  foreach inst $memories {
    if {[$inst getOrient] ne "MX"} { lappend memory_problems "[$inst getName] turned [$inst getOrient]" }
    if {[[$inst getBBox] yMin] != [$core yMin]} { lappend memory_problems "[$inst getName] off the south edge" }
  }
  judge [expr {[llength $memory_problems] == 0}] "memory row: [llength $memory_problems] problems [lrange $memory_problems 0 4]"

  # Streams: input west and output east of the memory row, in their order
  set row_west [[[lindex $memories 0] getBBox] xMin]
  set row_east [[[lindex $memories end] getBBox] xMax]
  foreach {prefix side} {s_axis west m_axis east} {
    set order {}
    for {set i 0} {$i < 64} {incr i} { lappend order "${prefix}_tdata\[$i\]" }
    lappend order ${prefix}_tvalid ${prefix}_tready ${prefix}_tlast ${prefix}_tuser
    set xs [lmap name $order {pin_centre_x [$block findBTerm $name]}]
    set sorted [expr {$xs eq [lsort -integer $xs]}]
    if {$side eq "west"} {
      set clear [expr {[lindex $xs end] < $row_west}]
    } else {
      set clear [expr {[lindex $xs 0] > $row_east}]
    }
    judge [expr {$sorted && $clear}] "$prefix pins: in order $sorted, $side of the memory row $clear"
  }
}

# Supply pins and routing layers
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
  }
}
set supply_layers [lsort -unique $supply_layers]
judge [expr {$supply_layers eq $top_supply_layer}] "supply pins on $supply_layers (target $top_supply_layer)"
set high_wires 0
set top_level [[[ord::get_db] getTech] findLayer $top_signal_layer]
set decoder [odb::dbWireDecoder]
set on_layer [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op ni $on_layer} continue
    if {[[$decoder getLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
      incr high_wires
      break
    }
  }
}
judge [expr {$high_wires == 0}] "routing layers: $high_wires signal wires above $top_signal_layer"

# Scan chains
# Each chain is followed from its start through scan data pins and the buffers
# that repair put on the way, to its output port.
proc scan_loads {net} {
  set found {}
  set visited {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $visited $net] >= 0} continue
    lappend visited $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $found
}

set register_clocks {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend register_clocks [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}

proc clock_of {inst} {
  global register_clocks
  if {![dict exists $register_clocks [$inst getName]]} { return none }
  return [dict get $register_clocks [$inst getName]]
}

set chained {}
set chain_lengths {}
set chain_clocks {}
set chain_problems {}
foreach {clock start end} $scan_chains {
  set net [scan_net $start]
  set length 0
  set clocks {}
  set previous ""
  while 1 {
    set loads [lsearch -all -inline -index 0 [scan_loads $net] flop]
    set ports [lsearch -all -inline -index 0 [scan_loads $net] port]
    if {[llength $loads] == 0} {
      if {[lsearch -exact -index 1 $ports $end] < 0} {
        lappend chain_problems "$start stops at [$net getName]"
      }
      if {[regexp {\.stage1} $previous]} {
        lappend chain_problems "$start ends on first stage $previous"
      }
      break
    }
    if {[llength $loads] > 1} {
      lappend chain_problems "$start forks at [$net getName]"
      break
    }
    set inst [lindex $loads 0 1]
    if {[dict exists $chained [$inst getName]]} {
      lappend chain_problems "$start meets [$inst getName] twice"
      break
    }
    set first [first_stage_of $inst]
    if {$first ne "" && $previous ne [$first getName]} {
      lappend chain_problems "[$inst getName] does not follow its first stage"
    }
    dict set chained [$inst getName] $start
    lappend clocks {*}[clock_of $inst]
    incr length
    set previous [$inst getName]
    set net [[$inst findITerm Q] getNet]
  }
  lappend chain_lengths $length
  set clocks [lsort -unique $clocks]
  if {$clocks ne $clock} {
    lappend chain_problems "$start holds flops of $clocks"
  }
  dict lappend chain_clocks $clock $length
}
judge [expr {[llength $chain_problems] == 0}] "chains: [llength $chain_problems] problems [lrange $chain_problems 0 4]"

set counts {}
dict for {clock lengths} $chain_clocks { lappend counts $clock [llength $lengths] }
judge [expr {$counts eq $chain_count}] "chains: $counts per clock (target $chain_count)"

set unchained 0
set plain 0
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  if {$spare_list ne "" && [string match spare_c* [$inst getName]]} continue
  if {![is_scan_flop $inst]} { incr plain }
  if {![dict exists $chained [$inst getName]]} { incr unchained }
}
judge [expr {$plain == 0}] "scan flops: $plain registers without scan"
judge [expr {$unchained == 0}] "chains: $unchained flops on no chain, lengths $chain_lengths"
dict for {clock lengths} $chain_clocks {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  judge [expr {$longest <= 1.1 * $shortest + 20}] "chains on $clock balanced: $lengths"
}

# Spares
# Spare cells are left out of the scan checks above by their name. The spare
# list must therefore name every spare flop, with its cell, and each spare
# flop must be tied off: clock, data, scan data and scan enable low through
# tielo cells, reset high through a tiehi.
proc read_spare_list {path} {
  set listed {}
  set channel [open $path]
  set number 0
  foreach line [split [read $channel] "\n"] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 5 || ![regexp {^spare_c\d+_[a-z0-9]+_\d+$} [lindex $fields 0]]
        || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
      close $channel
      error "$path:$number: not 'instance cell x_um y_um cluster' with a spare_cNN name"
    }
    if {[dict exists $listed [lindex $fields 0]]} {
      close $channel
      error "$path:$number: [lindex $fields 0] is listed twice"
    }
    dict set listed [lindex $fields 0] [lindex $fields 1]
  }
  close $channel
  if {![dict size $listed]} {
    error "$path lists no spare cell"
  }
  return $listed
}

proc tie_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return open }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [[[$other getInst] getMaster] getName] }
  }
  return undriven
}

if {$spare_list ne ""} {
  if {[catch {read_spare_list $spare_list} listed]} {
    judge 0 "spares: cannot read the spare list: $listed"
  } else {
    set db [ord::get_db]
    set spare_problems {}
    set listed_flops 0
    dict for {name cell} $listed {
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        lappend spare_problems "$name has unknown cell $cell"
        continue
      }
      if {[$master isSequential]} { incr listed_flops }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend spare_problems "$name missing"
      } elseif {[[$inst getMaster] getName] ne $cell} {
        lappend spare_problems "$name is [[$inst getMaster] getName], listed $cell"
      }
    }
    set found_flops 0
    foreach inst [$block getInsts] {
      if {![string match spare_c* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
      incr found_flops
      foreach {pin tie} {CLK sg13g2_tielo D sg13g2_tielo SCD sg13g2_tielo SCE sg13g2_tielo RESET_B sg13g2_tiehi} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [tie_of $iterm] ne $tie} {
          lappend spare_problems "[$inst getName]/$pin not on a $tie"
        }
      }
    }
    if {$found_flops != $listed_flops} {
      lappend spare_problems "$found_flops spare flops found, $listed_flops listed"
    }
    judge [expr {[llength $spare_problems] == 0}] \
      "spares: $found_flops spare flops off the chains, [dict size $listed] cells listed, [llength $spare_problems] problems [lrange $spare_problems 0 4]"
  }
}

if {$failures} {
  puts "check_floorplan: $failures checks failed on $database"
  exit 1
}
puts "check_floorplan: all checks passed on $database"
