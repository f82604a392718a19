# nlm_top, scan shift at 25 MHz on both clocks

set clk_period 40.0
set pclk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Scan enabled, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/nlm_top.shared.sdc
