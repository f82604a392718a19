# nlm_tile, constraints shared by all modes (needs clk_period and the clock)

# Clock
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
# The timing views leave the driver out, because write_timing_model would
# count the clock port's driver into every arc of the view.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets, from the cycle split in the physical design notes
set port_inside 1.2
set port_far [expr {$clk_period - 0.25 - $port_inside}]
set feedthrough 0.9
set feedthrough_side [expr {($clk_period - 0.25 - $feedthrough) / 2.0}]

# Column bus and chain from the west neighbour
set west_inputs [get_ports {col_in_data[*] col_in_valid col_in_first col_in_shift[*] chain_in_data[*]}]
set_input_delay {*}$outside -max $port_far $west_inputs
set_input_delay {*}$outside -min 0.10 $west_inputs

# Column bus and chain to the east neighbour
set east_outputs [get_ports {col_out_data[*] col_out_valid col_out_first col_out_shift[*] chain_out_data[*]}]
set_output_delay {*}$outside -max $port_far $east_outputs
set_output_delay {*}$outside -min -0.15 $east_outputs

# Return bus, a feedthrough from east to west
set_input_delay {*}$outside -max $feedthrough_side [get_ports {ret_in_data[*]}]
set_input_delay {*}$outside -min 0.10 [get_ports {ret_in_data[*]}]
set_output_delay {*}$outside -max $feedthrough_side [get_ports {ret_out_data[*]}]
set_output_delay {*}$outside -min -0.05 [get_ports {ret_out_data[*]}]

# Reset from the top's synchronizer, or in shift mode from the top's rst_n
# port through the bypass (reset_far, set by the mode)
if {![info exists reset_far]} {
  set reset_far $port_far
}
set_input_delay {*}$outside -max $reset_far [get_ports rst_n]
set_input_delay {*}$outside -min 0.10 [get_ports rst_n]

# Tile number, tied by the top
# It never changes, so it gets the nominal budget of the test controls, which
# keeps its paths timed while leaving them most of the cycle.
set_input_delay {*}$outside -max 2.0 [get_ports {tile_id[*]}]
set_input_delay {*}$outside -min 0.10 [get_ports {tile_id[*]}]

# Test controls, held by case analysis in the sign-off modes
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 2.0 $test_inputs
set_input_delay {*}$outside -min 0.10 $test_inputs

# Scan chains, linked from tile to tile by the top
set_input_delay {*}$outside -max $port_far [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.10 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $port_far [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -0.15 [get_ports {scan_out[*]}]
