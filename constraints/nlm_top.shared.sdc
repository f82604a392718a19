# nlm_top, constraints shared by all modes (needs both periods and clocks)

# Clocks
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_pclk [at_mean_arrival pclk]

# Streams, the ready of each included
set stream_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_*}]
set_input_delay {*}$on_clk -max 3.4 $stream_inputs
set_input_delay {*}$on_clk -min 0.0 $stream_inputs
set stream_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
set_output_delay {*}$on_clk -max 3.0 $stream_outputs
set_output_delay {*}$on_clk -min 0.0 $stream_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$on_pclk -max 10.0 $apb_inputs
set_input_delay {*}$on_pclk -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$on_pclk -max 10.0 $apb_outputs
set_output_delay {*}$on_pclk -min 0.0 $apb_outputs

# Test controls, held by case analysis in the sign-off modes
set_input_delay {*}$on_clk -max 2.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$on_clk -min 0.0 [get_ports {scan_en test_mode}]

# Scan chains, a quarter of the period each way: 0 to 3 on clk, 4 on pclk
set_input_delay {*}$on_clk -max [expr {$clk_period / 4}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$on_clk -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$on_clk -max [expr {$clk_period / 4}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$on_clk -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$on_pclk -max [expr {$pclk_period / 4}] [get_ports {scan_in[4]}]
set_input_delay {*}$on_pclk -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$on_pclk -max [expr {$pclk_period / 4}] [get_ports {scan_out[4]}]
set_output_delay {*}$on_pclk -min 0.0 [get_ports {scan_out[4]}]

# Resets
# Both are asynchronous and reach only their reset synchronizers, or every
# register while test_mode bypasses them. Their release is bounded by one
# period of their own clock, and nothing holds them after an edge.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Configuration handshake, pclk to clk
# The request enters the two-stage synchronizer on clk. One clk period bounds
# its wire so that the synchronizer gets its full settling time.
set request [get_pins {u_cfg_sync.u_request_sync.stage1*/D}]
set_max_delay $clk_period -ignore_clock_latency -to $request
set_false_path -hold -to $request

# The held set stays unchanged from a pclk cycle before the request rises
# until the acknowledge has come back, and the compute copy loads only on the
# synchronized request. One clk period keeps the bits of the set together.
set held [get_cells {u_cfg_sync.held_set*}]
set compute [get_cells {u_cfg_sync.cfg_width* u_cfg_sync.cfg_height* u_cfg_sync.cfg_shift* u_cfg_sync.cfg_en*}]
set_max_delay $clk_period -ignore_clock_latency -from $held -to $compute
set_false_path -hold -from $held -to $compute

# Configuration handshake, clk to pclk
# The acknowledge and the loaded flag enter two-stage synchronizers on pclk,
# bounded by one pclk period.
set returned [get_pins {u_cfg_sync.u_acknowledge_sync.stage1*/D u_cfg_sync.u_loaded_sync.stage1*/D}]
set_max_delay $pclk_period -ignore_clock_latency -to $returned
set_false_path -hold -to $returned

# Format error report, clk to pclk
# The report enters the two-stage synchronizer on pclk, bounded by one pclk
# period so that the handshake's cycle counts hold.
set report [get_pins {u_apb_regs.u_report_sync.stage1*/D}]
set_max_delay $pclk_period -ignore_clock_latency -to $report
set_false_path -hold -to $report

# Format error acknowledge, pclk to clk
# The acknowledge enters the two-stage synchronizer on clk, bounded by one
# clk period.
set seen [get_pins {u_stream_in.u_seen_sync.stage1*/D}]
set_max_delay $clk_period -ignore_clock_latency -to $seen
set_false_path -hold -to $seen
