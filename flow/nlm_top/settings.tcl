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
