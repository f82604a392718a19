# nlm_tile, scan shift at 25 MHz

set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]

# Scan enabled, reset synchronizer bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# In shift mode the reset reaches every register through the bypass, a tree
# of over 4,000 reset pins that takes about 2.6 ns at the slow corner, and the
# tester holds rst_n steady while it shifts. It gets half the period at the
# tile, and the top the other half.
set reset_far [expr {$clk_period / 2.0}]

source constraints/nlm_tile.shared.sdc
