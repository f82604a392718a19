diff -ru a/rtl/top/apb_regs.sv b/rtl/top/apb_regs.sv
--- a/rtl/top/apb_regs.sv
+++ b/rtl/top/apb_regs.sv
@@ -19,7 +19,9 @@
   output logic        commit,
   output logic        committed,
   input  logic        busy,
-  input  logic        loaded
+  input  logic        loaded,
+  input  logic        format_report,
+  output logic        format_seen
 );
 
   localparam logic [7:0] ADDR_CTRL   = 8'h00;
@@ -38,6 +40,9 @@
   logic        commit_ok_q;
   logic [31:0] read_data;
   logic [31:0] read_data_q;
+  logic        report_synced;
+  logic        format_clear;
+  logic        format_error;
 
   assign apb_pready = 1'b1;
 
@@ -54,7 +59,7 @@
   assign commit_request = apb_pwrite && apb_paddr == ADDR_CTRL && apb_pwdata[0];
 
   assign error = !mapped ||
-                 (apb_pwrite && apb_paddr == ADDR_STATUS) ||
+                 (apb_pwrite && apb_paddr == ADDR_STATUS && !apb_pwdata[3]) ||
                  (commit_request && (busy || !legal));
 
   // Response registers
@@ -104,13 +109,40 @@
     end
   end
 
+  // Format error flag
+  // format_seen is the acknowledge of the stream side's report. It resets to
+  // 1, so that a report raised before presetn is not taken for a new error,
+  // and falls once the synchronized report is low. A rising report sets the
+  // flag, ahead of a clear in the same cycle.
+  assign format_clear = write_access && apb_paddr == ADDR_STATUS && apb_pwdata[3];
+
+  sync_2ff u_report_sync (
+    .clk   (pclk),
+    .rst_n (presetn),
+    .d     (format_report),
+    .q     (report_synced)
+  );
+
+  always_ff @(posedge pclk or negedge presetn) begin
+    if (!presetn) begin
+      format_seen  <= 1'b1;
+      format_error <= 1'b0;
+    end else begin
+      format_seen <= report_synced;
+      if (report_synced && !format_seen)
+        format_error <= 1'b1;
+      else if (format_clear)
+        format_error <= 1'b0;
+    end
+  end
+
   // Read data
   always_comb begin
     read_data = '0;
     case (apb_paddr)
       ADDR_FRAME:  read_data = {3'd0, staged_height, 7'd0, staged_width};
       ADDR_FILTER: read_data = {22'd0, staged_en2, staged_en1, staged_shift2, staged_shift1};
-      ADDR_STATUS: read_data = {29'd0, loaded, committed, busy};
+      ADDR_STATUS: read_data = {28'd0, format_error, loaded, committed, busy};
       default:     read_data = '0;
     endcase
   end
diff -ru a/rtl/top/nlm_top.sv b/rtl/top/nlm_top.sv
--- a/rtl/top/nlm_top.sv
+++ b/rtl/top/nlm_top.sv
@@ -75,6 +75,8 @@
   logic [3:0]  cfg_shift2;
   logic        cfg_en1;
   logic        cfg_en2;
+  logic        format_report;
+  logic        format_seen;
 
   apb_regs u_apb_regs (
     .pclk          (pclk),
@@ -96,7 +98,9 @@
     .commit        (commit),
     .committed     (committed),
     .busy          (busy),
-    .loaded        (loaded_status)
+    .loaded        (loaded_status),
+    .format_report (format_report),
+    .format_seen   (format_seen)
   );
 
   cfg_sync u_cfg_sync (
@@ -161,6 +165,7 @@
     .s_axis_tdata     (s_axis_tdata),
     .s_axis_tvalid    (s_axis_tvalid),
     .s_axis_tready    (s_axis_tready),
+    .s_axis_tlast     (s_axis_tlast),
     .s_axis_tuser     (s_axis_tuser),
     .cfg_loaded       (cfg_loaded),
     .cfg_width        (cfg_width),
@@ -180,7 +185,9 @@
     .write_memory     (input_memory),
     .write_address    (input_address),
     .write_data       (input_data),
-    .write_mask       (input_mask)
+    .write_mask       (input_mask),
+    .format_report    (format_report),
+    .format_seen      (format_seen)
   );
 
   // Scheduler
diff -ru a/rtl/top/stream_in.sv b/rtl/top/stream_in.sv
--- a/rtl/top/stream_in.sv
+++ b/rtl/top/stream_in.sv
@@ -5,7 +5,9 @@
 // Accepted beats wait in a two-entry queue and are written one pixel a cycle
 // into the ring slot of their row, in the eleven cycles of each period in
 // which pass one does not read. A row is written only once pass one has
-// released the row twelve rows back, which shares its slot.
+// released the row twelve rows back, which shares its slot. Every beat of a
+// frame is also checked against the frame's own row length, and a break is
+// reported to the APB side by a four-phase handshake.
 module stream_in (
   input  logic        clk,
   input  logic        rst_n,
@@ -16,6 +18,7 @@
   input  logic [63:0] s_axis_tdata,
   input  logic        s_axis_tvalid,
   output logic        s_axis_tready,
+  input  logic        s_axis_tlast,
   input  logic        s_axis_tuser,
 
   // Configuration
@@ -43,7 +46,11 @@
   output logic [2:0]  write_memory,
   output logic [7:0]  write_address,
   output logic [31:0] write_data,
-  output logic [31:0] write_mask
+  output logic [31:0] write_mask,
+
+  // Format error report
+  output logic        format_report,
+  input  logic        format_seen
 );
 
   // Frame counting at the accept side
@@ -206,6 +213,44 @@
     end
   end
 
+  // Format check
+  // tlast must mark exactly the last beat of each row, and tuser only the
+  // first beat of the frame. The frame is still counted by its descriptor.
+  logic format_break;
+  logic format_pending;
+  logic report_acknowledge;
+  logic report_raise;
+
+  assign format_break = keeps && (s_axis_tlast != row_end || (in_frame && s_axis_tuser));
+
+  sync_2ff u_seen_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (format_seen),
+    .q     (report_acknowledge)
+  );
+
+  // A break found while the handshake is busy waits in format_pending and
+  // raises the report again once the acknowledge has fallen.
+  assign report_raise = !format_report && !report_acknowledge && (format_break || format_pending);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      format_report  <= 1'b0;
+      format_pending <= 1'b0;
+    end else begin
+      if (report_raise)
+        format_report <= 1'b1;
+      else if (report_acknowledge)
+        format_report <= 1'b0;
+
+      if (format_break && (format_report || report_acknowledge))
+        format_pending <= 1'b1;
+      else if (report_raise)
+        format_pending <= 1'b0;
+    end
+  end
+
   // Invariants
   assert property (@(posedge clk) disable iff (!rst_n) count <= 2'd2);
   assert property (@(posedge clk) disable iff (!rst_n) !opens || entry_free);
