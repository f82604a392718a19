# nlm_tile, scan shift at 25 MHz

set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]

# Scan enabled, reset synchronizer bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/nlm_tile.shared.sdc
