# nlm_tile, functional mode

set clk_period 7.518
create_clock -name clk -period $clk_period [get_ports clk]

# Scan and test controls off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/nlm_tile.shared.sdc
