# Closure on the routed database: repair on extracted parasitics, new guides
# for the nets that changed, and a new detailed route
source flow/common.tcl
set ::clock_tree_built 1
open_stage

read_extracted_parasitics 12_eco_before
report_corners 12_eco_before

# Rounds
# A round repairs on the last extraction and routes the block again. Each
# route moves some repaired paths, so the top takes a second round on the
# first round's extraction, which changes far fewer nets.
set route_options [list -droute_end_iter 64 -verbose 1 -output_drc $build/reports/12_eco_drc.rpt]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set parasitics 12_eco_before
  if {$round > 1} {
    set parasitics 12_eco_round[expr {$round - 1}]
    read_extracted_parasitics $parasitics
    report_corners $parasitics
  }

  # Cells as routed
  remove_fillers
  set before {}
  foreach inst [[odb_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Global route from here on follows every change to a net, so that only the
  # nets that the trims and repair touch get new guides, and all others keep
  # those of the route that was extracted.
  set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  # A level's own changes first (the top's clock trims), so that they are
  # legalized with the repair's cells
  if {$round == 1 && [info procs before_eco_repair] ne ""} {
    before_eco_repair
  }

  # Nets that the trims and repair change or add have no extracted wires, and
  # without an estimate repair took them as bare pins: on the top of record 017
  # it left a buf_1 that drove 0.24 pF of routed wire with a 1.5 ns slew, timed
  # at +0.05 ns and extracted at -1.06 ns. Placement estimates are made for
  # every net, and the extraction is read over them again, so that only the
  # new and changed nets keep an estimate. A trimmed net keeps its extracted
  # wire without the pin that the trim took (STA-1651).
  estimate_parasitics -placement
  foreach {corner scale} $capacitance_scale {
    read_spef -corner $corner $build/$parasitics.$corner.spef
  }

  # Repair
  # Slew and capacitance first, with a margin, then setup at the slow corner
  # and hold at the fast one. Buffers that repair adds get estimated wires,
  # so both margins cover the difference to their routed wires.
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $eco_hold_margin
  add_port_hold_cells eco_port_hold $port_hold_cell $port_hold_room $eco_hold_margin
  add_port_hold_cells eco_port_trim $eco_trim_cell $eco_trim_room $eco_hold_margin
  if {[info procs after_eco_repair] ne ""} {
    after_eco_repair
  }

  # Legalization
  # Cells that kept their master and place are locked, so that only new and
  # resized cells move.
  set locked {}
  foreach inst [[odb_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # The limit is the other stages' own: a resized flop in the crowded west
  # margin found no site within 200 um.
  detailed_placement -max_displacement {1000 1000}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Guides for the changed nets
  # A full global route after the repair took the long nets elsewhere than the
  # extracted route that the repair was timed on: the tile lost 0.117 ns of
  # setup and the top of record 017 1.1 ns. Should the changed nets not fit
  # the old guides' congestion, the whole block is routed globally again.
  if {[catch {global_route -end_incremental} message]} {
    puts "incremental global route failed ($message), routing the whole block"
    global_route -congestion_iterations 50
  }

  # Every signal wire is removed and the detailed router connects the whole
  # block again along the guides. A new route on the routed wires failed its
  # connectivity check on some 2,500 untouched nets of the tile, whose old
  # wires end at pin access points that the new run does not choose, and read
  # back its own off-grid joins to the ports as diagonal wires (DRT-1010).
  set rerouted 0
  foreach net [[odb_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  set changed [expr {[llength [[odb_block] getInsts]] - [dict size $before]}]
  puts "round $round: cells added $changed, nets rerouted $rerouted"

  # Route
  filler_placement $fill_cells
  global_connect
  set_thread_count $detail_route_threads
  detailed_route {*}$route_options

  # Antennas that the routing left, with the fill taken out so that diodes fit
  for {set pass 1} {$pass <= 2} {incr pass} {
    if {![check_antennas -report_file $build/reports/12_eco_antennas_${round}_$pass.txt]} break
    remove_fillers
    unset_dont_use sg13g2_antennanp
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin $eco_antenna_margin
    set_dont_use sg13g2_antennanp
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_options
  }
  set antennas [check_antennas -report_file $build/reports/12_eco_antennas.txt]

  set violations 0
  if {[file exists $build/reports/12_eco_drc.rpt]} {
    set report [open $build/reports/12_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  puts "round $round: router violations $violations, antenna violations $antennas"
  if {$violations} {
    utl::error FLW 70 "the ECO route left $violations violations"
  }
  if {$round < $eco_rounds} {
    global_connect
    save_stage 12_eco_round$round
  }
}

global_connect
check_supplies
save_stage 12_eco

# Timing on the new extraction
read_extracted_parasitics 12_eco
report_corners 12_eco
