# Release 1.2: the format error flag as an ECO on release 1.1's routed top
source flow/common.tcl
source flow/scan_chains.tcl
set ::clock_tree_built 1
set release build/nlm_top
set build build/nlm_top_eco
set source $build/source
file mkdir $build/reports

read_views
read_db $release/13_final.odb
set block [odb_block]
set db [ord::get_db]

proc snapshot_places {} {
  set places {}
  foreach inst [[odb_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# Release state
set before [snapshot_places]

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 101 "[$inst getName] has no pin $pin"
  }
  $iterm disconnect
  $iterm connect $net
}

proc new_net {name} {
  set block [odb_block]
  set base $name
  set count 0
  while {[$block findNet $name] ne "NULL"} {
    set name "${base}_eco[incr count]"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

# The database keeps a bracket inside an instance name escaped.
proc find_inst {name} {
  return [[odb_block] findInst [string map {[ \\[ ] \\]} $name]]
}

proc location_of {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# Pins and places of every routed net, to find the nets that the patch and
# the repair change
proc net_signatures {} {
  set signatures {}
  foreach net [[odb_block] getNets] {
    if {[$net getWire] eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set routed_before [net_signatures]

# Fill is placed again after the patch.
remove_fillers
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Patch
# patch.tcl, written by eco/patch_cones.py, lists the new registers, the
# gates of their cones and of the changed registers' cones, the nets where the
# cones meet the released logic, and the changed registers' new D nets.
source $build/patch.tcl

# Boundary nets: a released register's output, a port after its input buffer,
# the net that drives an output port's buffer. Reset nets are joined after
# placement at the nearest released register on the same reset.
set nets {}
set anchors {}
set resets {}
set added_cells {}
foreach entry $patch_boundary {
  lassign $entry name kind where pin
  switch $kind {
    register {
      set inst [find_inst $where]
      if {$inst eq "NULL"} {
        utl::error FLW 102 "register $where is not in the database"
      }
      dict set nets $name [[$inst findITerm $pin] getNet]
      dict set anchors $name [location_of $inst]
    }
    port {
      # A stream input's released buffer keeps its own loads: the patch's
      # loads on it cost a path from s_axis_tuser 0.23 ns in a trial, because
      # the stream budgets leave little room. The patch gets a buffer of its
      # own beside the pin, as does s_axis_tlast, which release 1.1 left
      # unread. The APB inputs, with 10 ns to spare, join their released
      # buffers.
      set bterm [$block findBTerm $where]
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [new_net $where]
        $bterm connect $net
      }
      set buffer ""
      if {![string match s_axis_* $where]} {
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {[[$load getMaster] getName] eq "sg13g2_buf_1" && [string match input* [$load getName]]} {
            set buffer $load
          }
        }
      }
      if {$buffer eq ""} {
        set label [regsub -all {[][]} $where _]
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] eco_input_$label]
        connect $buffer A $net
        connect $buffer X [new_net eco_net_$label]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        $buffer setLocation [expr {[$box xMin] + [dbu 4.8]}] [expr {[$box yMin] + [dbu 4.8]}]
        $buffer setPlacementStatus PLACED
        lappend added_cells $buffer
      }
      dict set nets $name [[$buffer findITerm X] getNet]
      dict set anchors $name [location_of $buffer]
    }
    output {
      set net [[$block findBTerm $where] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      dict set nets $name [[$buffer findITerm A] getNet]
      dict set anchors $name [location_of $buffer]
    }
    reset {
      dict set resets $name $where
    }
  }
}

# New cells
set new_registers {}
set pins_of {}
foreach entry $patch_registers {
  lassign $entry name master clock pins
  set twin [dict get $scan_twins $master]
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  lappend added_cells $inst
  lappend new_registers [list $inst $clock]
  dict set pins_of $inst $pins
}
foreach entry $patch_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend added_cells $inst
  dict set pins_of $inst $pins
}
set reset_pins {}
dict for {inst pins} $pins_of {
  foreach {pin name} $pins {
    if {[dict exists $resets $name]} {
      lappend reset_pins [list $inst $pin $name]
      continue
    }
    if {![dict exists $nets $name]} {
      dict set nets $name [new_net $name]
    }
    connect $inst $pin [dict get $nets $name]
  }
}

# Changed registers take their new logic, and the released logic that fed
# them alone is removed.
set removed {}
foreach entry $patch_rewired {
  lassign $entry name pin net_name
  set inst [find_inst $name]
  set old [[$inst findITerm $pin] getNet]
  connect $inst $pin [dict get $nets $net_name]
  set dead [list $old]
  while {[llength $dead]} {
    set net [lindex $dead 0]
    set dead [lrange $dead 1 end]
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL}} continue
      if {[$iterm isInputSignal]} { lappend dead $other }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
puts "patch: registers [llength $patch_registers], gates [llength $patch_cells], released cells removed [llength $removed]"
foreach name $removed { puts "  removed $name" }

# Placement
# Each new register starts at the centre of its module's released registers,
# and each gate moves to the mean of the pins that it joins, the new
# registers and the boundary drivers held, until the positions settle.
set module_centres {}
foreach entry $new_registers {
  lassign $entry inst clock
  set module [lindex [split [$inst getName] .] 0]
  if {[dict exists $module_centres $module]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach other [$block getInsts] {
    if {![string match "$module.*" [$other getName]] || ![[$other getMaster] isSequential]} continue
    if {[lsearch -exact $added_cells $other] >= 0} continue
    lassign [location_of $other] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  dict set module_centres $module [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set position {}
foreach entry $new_registers {
  lassign $entry inst clock
  dict set position $inst [dict get $module_centres [lindex [split [$inst getName] .] 0]]
}
set gates {}
foreach inst $added_cells {
  if {![dict exists $position $inst] && [dict exists $pins_of $inst]} {
    lappend gates $inst
    dict set position $inst [lindex [dict values $module_centres] 0]
  }
}
for {set pass 0} {$pass < 100} {incr pass} {
  foreach inst $gates {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach {pin name} [dict get $pins_of $inst] {
      if {[dict exists $anchors $name]} {
        lassign [dict get $anchors $name] x y
      } elseif {[dict exists $resets $name]} {
        continue
      } else {
        set points {}
        foreach iterm [[dict get $nets $name] getITerms] {
          set other [$iterm getInst]
          if {$other ne $inst && [dict exists $position $other]} {
            lappend points [dict get $position $other]
          }
        }
        if {![llength $points]} continue
        set x [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
dict for {inst point} $position {
  lassign $point x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Only new and resized cells are legalized: every cell that kept its master
# and place since the reference is locked.
proc legalize_new {reference} {
  set locked {}
  foreach inst [[odb_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $reference $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $reference $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {400 100}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new $before

# Resets
# Each reset pin joins the reset net of the nearest released register on the
# same reset, a leaf of that reset's buffer tree.
foreach entry $reset_pins {
  lassign $entry inst pin name
  lassign [location_of $inst] x y
  set best ""
  foreach candidate [dict get $resets $name] {
    set other [find_inst $candidate]
    if {$other eq "NULL"} continue
    lassign [location_of $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  connect $inst $pin [[$best findITerm RESET_B] getNet]
}

global_connect

# Constraints of the patched copy, read as the flow reads its own: a warning
# stops the run, and scan_en is left free so that hold repair sees the shift
# paths.
utl::teeStringBegin
set failed [catch {read_sdc $source/constraints/nlm_top.func.sdc} message]
set text [utl::teeStringEnd]
if {$failed || [regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $text line]} {
  utl::error FLW 103 "patched functional SDC: $message $text"
}
unset_case_analysis [get_ports scan_en]
flow_only_exceptions
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Released nets keep their extracted wires, new and changed nets an estimate.
estimate_parasitics -placement
foreach {corner scale} $capacitance_scale {
  read_spef -corner $corner $release/13_final.$corner.spef
}

# Clock leaves
# A new register joins the nearest leaf net of its clock's register trees
# that has room under Liberty's fanout limit of 8. Leaves whose registers
# start or end a path within 0.1 ns of the setup limit are left alone where
# another leaf serves, because a new sink delays the leaf and so the launch
# of the paths that start there (the released top's worst path starts at
# u_stream_in.rows_in[4]).
set leaf_patterns {clk *clock_region_*_registers_* pclk *pclk_regs*}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] isSequential]} {
      lappend sinks [$iterm getInst]
    } else {
      set sinks {}
      break
    }
  }
  if {$driver eq "" || ![llength $sinks] || [llength $sinks] >= 8} continue
  set clock ""
  foreach {name pattern} $leaf_patterns {
    if {[string match $pattern [$net getName]]} { set clock $name }
  }
  if {$clock eq ""} continue
  set slack 1e9
  foreach sink $sinks {
    foreach pin {D Q} {
      set sta_pin [get_pins -quiet [$sink getName]/$pin]
      if {[llength $sta_pin]} {
        set slack [expr {min($slack, [get_property $sta_pin slack_max])}]
      }
    }
  }
  lappend leaves [list $net $clock [location_of $driver] [llength $sinks] $slack]
}
set clock_leaves {}
foreach entry $new_registers {
  lassign $entry inst clock
  lassign [location_of $inst] x y
  set best ""
  foreach quiet {1 0} {
    foreach leaf $leaves {
      lassign $leaf net leaf_clock point sinks slack
      if {$leaf_clock ne $clock || $sinks >= 8 || ($quiet && $slack < 0.1)} continue
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    utl::error FLW 104 "no $clock leaf with room for [$inst getName]"
  }
  connect $inst CLK [lindex $best 0]
  set index [lsearch -exact $leaves $best]
  lset leaves $index 3 [expr {[lindex $best 3] + 1}]
  puts [format "clock leaf: %s on %s (%d sinks before, slack %.3f ns, %.0f um away)" [$inst getName] \
    [[lindex $best 0] getName] [lindex $best 3] [lindex $best 4] [microns $best_distance]]
  lappend clock_leaves [[lindex $best 0] getName]
}

# Scan
# The new registers of each clock shift as one segment, a synchronizer's
# first stage straight into its second, spliced ahead of the nearest
# released scan flop of that clock whose scan input does not come from a
# synchronizer's first stage. The segment takes that flop's scan enable.
proc chain_clock {inst} {
  global leaf_patterns
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  foreach {name pattern} $leaf_patterns {
    if {[string match $pattern [$net getName]]} { return $name }
  }
  return ""
}

set segments {}
foreach entry $new_registers {
  lassign $entry inst clock
  set name [$inst getName]
  set rank [expr {[string match *.stage1* $name] ? 1 : ([string match *sync.q* $name] ? 2 : 0)}]
  dict lappend segments $clock [list $rank $name $inst]
}
set added_names [lmap inst $added_cells {$inst getName}]
dict for {clock members} $segments {
  set order [lmap member [lsort -index 0 -integer [lsort -index 1 $members]] {lindex $member 2}]
  lassign [location_of [lindex $order 0]] x y
  set best ""
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || [lsearch -exact $added_names [$inst getName]] >= 0} continue
    if {[chain_clock $inst] ne $clock} continue
    set input [[$inst findITerm SCD] getNet]
    if {$input eq "NULL"} continue
    set from_first_stage 0
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match *.stage1* [[$iterm getInst] getName]]} {
        set from_first_stage 1
      }
    }
    if {$from_first_stage} continue
    lassign [location_of $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set net [[$best findITerm SCD] getNet]
  set enable [[$best findITerm SCE] getNet]
  foreach inst $order {
    connect $inst SCD $net
    connect $inst SCE $enable
    set net [[$inst findITerm Q] getNet]
  }
  connect $best SCD $net
  puts "scan: [llength $order] $clock flops ahead of [$best getName]: [join [lmap inst $order {$inst getName}] {, }]"
}

# Incremental route
# Only the nets whose pins changed or moved lose their wires: the global
# route gives guides to those alone, and the detailed router routes them
# among the kept wires. The global router's incremental mode drops the
# changed nets' wires itself, and the comparison of pins and places removes
# any that it kept.
proc route_changes {reference label} {
  global build fill_cells detail_route_threads
  global_route -end_incremental
  set block [odb_block]
  set after [net_signatures]
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {[$net getWire] ne "NULL"} {
      if {[dict exists $reference $name] && [dict get $reference $name] eq [dict get $after $name]} continue
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend changed $name
    }
  }
  puts "$label: nets to route [llength $changed]"
  filler_placement $fill_cells
  global_connect
  set_thread_count $detail_route_threads
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $build/reports/${label}_drc.rpt
  set_thread_count 4
  set violations 0
  if {[file exists $build/reports/${label}_drc.rpt]} {
    set report [open $build/reports/${label}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  if {$violations} {
    utl::error FLW 105 "the $label route left $violations violations"
  }
  return $changed
}

set routed_nets [route_changes $routed_before patch]

# Repair
# One round on the ECO's own extraction: slew and capacitance, setup at the
# slow corner and hold at the fast one. The new route changes the coupling
# of released wires beside it, which cost the released worst path 0.046 ns
# in the first trial. Repair and hold buffers and the cells that it resizes
# are legalized alone, and only the nets that it changes are routed again.
read_extracted_parasitics eco_patch
report_corners eco_patch
remove_fillers
set placed [snapshot_places]
set routed_patch [net_signatures]
global_route -start_incremental
estimate_parasitics -placement
foreach {corner scale} $capacitance_scale {
  read_spef -corner $corner $build/eco_patch.$corner.spef
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin
legalize_new $placed
set routed_nets [concat $routed_nets [route_changes $routed_patch repair]]

# Antennas
# The router's repair takes one iteration on a detailed route, so up to three
# rounds run, with the fill taken out so that diodes fit.
set route_options [list -droute_end_iter 64 -verbose 1 -output_drc $build/reports/antenna_drc.rpt]
for {set pass 1} {$pass <= 3} {incr pass} {
  if {![check_antennas -report_file $build/reports/antennas_$pass.txt]} break
  remove_fillers
  unset_dont_use sg13g2_antennanp
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $eco_antenna_margin
  set_dont_use sg13g2_antennanp
  filler_placement $fill_cells
  global_connect
  set_thread_count $detail_route_threads
  detailed_route {*}$route_options
  set_thread_count 4
}
set antennas [check_antennas -report_file $build/reports/antennas.txt]
set violations 0
if {[file exists $build/reports/antenna_drc.rpt]} {
  set report [open $build/reports/antenna_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "router violations $violations, antenna violations $antennas"
if {$violations} {
  utl::error FLW 106 "the antenna route left $violations violations"
}

global_connect
check_supplies
write_db $build/eco.odb

# Figures against the release
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] location master
  if {$master in $fill_cells} continue
  if {[$inst getLocation] ne $location} { lappend moved $name }
  if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [[$inst getMaster] getName] ni $fill_cells} {
    lappend added [$inst getName]
  }
}
set rerouted_names [lsort -unique [lmap name $routed_nets {expr {[dict exists $routed_before $name] ? $name : [continue]}}]]
set out [open $build/reports/eco_figures.txt w]
puts $out "patch_registers [llength $patch_registers]"
puts $out "patch_gates [llength $patch_cells]"
puts $out "cells_added [llength $added]"
puts $out "cells_removed [llength $removed]"
puts $out "cells_resized [llength $resized]"
puts $out "cells_moved [llength $moved]"
puts $out "nets_rerouted [llength $rerouted_names]"
puts $out "moved: $moved"
puts $out "resized: $resized"
puts $out "removed: $removed"
puts $out "rerouted: $rerouted_names"
puts $out "added: $added"
puts $out "clock_leaves: $clock_leaves"
close $out
puts "cells added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved]"
