# Tile settings used by several stages

# Size
set utilization 0.58
set growth 1.2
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
