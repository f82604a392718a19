# Top settings used by several stages

# Size
set utilization 0.52
set growth 1.2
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
set cts_buffer_distance 100
set setup_margin 0.1
set hold_margin 0.05
set port_hold_cell sg13g2_dlygate4sd1_1
set port_hold_room 0.5

# Routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set detail_route_threads 8
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set route_slack_allowance 0.15

# Memory clock branch
# The memories leave the tree builder's macro tree and get a branch of their
# own that starts at the register tree's root, so they are clocked early. Their
# read path is the one that binds, and their address has time to spare. One
# buffer stands at each memory's clock pin, to keep the slew there sharp.
proc before_clock_tree {} {
  global sram_master memory_clocks
  set memory_clocks {}
  foreach inst [[odb_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set iterm [$inst findITerm A_CLK]
    lappend memory_clocks $iterm [$iterm getNet]
    $iterm disconnect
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
  global_connect
}
