diff -ruN a/constraints/nlm_top.func.sdc b/constraints/nlm_top.func.sdc
--- a/constraints/nlm_top.func.sdc
+++ b/constraints/nlm_top.func.sdc
@@ -9,4 +9,4 @@
 set_case_analysis 0 [get_ports scan_en]
 set_case_analysis 0 [get_ports test_mode]
 
-source constraints/nlm_top.shared.sdc
+source build/nlm_top_eco/source/constraints/nlm_top.shared.sdc
diff -ruN a/constraints/nlm_top.shared.sdc b/constraints/nlm_top.shared.sdc
--- a/constraints/nlm_top.shared.sdc
+++ b/constraints/nlm_top.shared.sdc
@@ -78,3 +78,17 @@
 set returned [get_pins {u_cfg_sync.u_acknowledge_sync.stage1*/D u_cfg_sync.u_loaded_sync.stage1*/D}]
 set_max_delay $pclk_period -ignore_clock_latency -to $returned
 set_false_path -hold -to $returned
+
+# Format error report, clk to pclk
+# The report enters the two-stage synchronizer on pclk, bounded by one pclk
+# period so that the handshake's cycle counts hold.
+set report [get_pins {u_apb_regs.u_report_sync.stage1*/D}]
+set_max_delay $pclk_period -ignore_clock_latency -to $report
+set_false_path -hold -to $report
+
+# Format error acknowledge, pclk to clk
+# The acknowledge enters the two-stage synchronizer on clk, bounded by one
+# clk period.
+set seen [get_pins {u_stream_in.u_seen_sync.stage1*/D}]
+set_max_delay $clk_period -ignore_clock_latency -to $seen
+set_false_path -hold -to $seen
diff -ruN a/constraints/nlm_top.shift.sdc b/constraints/nlm_top.shift.sdc
--- a/constraints/nlm_top.shift.sdc
+++ b/constraints/nlm_top.shift.sdc
@@ -9,4 +9,4 @@
 set_case_analysis 1 [get_ports scan_en]
 set_case_analysis 1 [get_ports test_mode]
 
-source constraints/nlm_top.shared.sdc
+source build/nlm_top_eco/source/constraints/nlm_top.shared.sdc
