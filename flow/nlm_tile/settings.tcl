# Tile settings used by several stages

# Size
set utilization 0.58
# At 1.2 the routed tile was 68% full against its 58% target: scan, the
# tree, port buffers and repair grew the cells by 41% over synthesis. At
# 1.42 the routed tile was 58.4% full, and 1.435 keeps the outline within
# its area limit of 950,000 um2.
set growth 1.435
set core_margin {4.8 7.56}

# Routing
set signal_layers {Metal2 Metal4}
set supply_layer Metal5

# Scan chains: clock, start and end
set scan_chains {
  clk scan_in[0] scan_out[0]
  clk scan_in[1] scan_out[1]
  clk scan_in[2] scan_out[2]
  clk scan_in[3] scan_out[3]
}

# Placement
set place_density 0.62

# Clock tree and repair
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set setup_margin 0.1
set hold_margin 0.05
# Port paths get a delay cell where hold is under port_hold_margin after the
# tree: routing took one tile output 0.08 ns below its placement estimate.
set port_hold_margin 0.15
set port_hold_cell sg13g2_dlygate4sd1_1
set port_hold_room 0.5

# Routing
# Metal2 gets the most derating, since a crowded Metal2 slows the router.
set route_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}
set detail_route_threads 8
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set route_slack_allowance 0.15

# Closure on the routed database
# Margins in percent for slew and capacitance, in ns for slack. A port hold
# miss without room for a delay cell gets a plain buffer, which adds about
# 40 ps at the fast corner.
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_rounds 1
set eco_trim_cell sg13g2_buf_1
set eco_trim_room 0.15
set eco_antenna_margin 30
