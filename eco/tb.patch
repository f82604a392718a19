Release 1.2 testbench: FORMAT_ERROR checks and the patched RTL by default
diff -ruN a/tb/nlm_top_tb.sv b/tb/nlm_top_tb.sv
--- a/tb/nlm_top_tb.sv
+++ b/tb/nlm_top_tb.sv
@@ -13,9 +13,10 @@
   localparam logic [31:0] FRAME_MASK   = 32'h1FFF_01FF;
   localparam logic [31:0] FILTER_MASK  = 32'h0000_03FF;
 
-  localparam int BUSY      = 0;
-  localparam int COMMITTED = 1;
-  localparam int LOADED    = 2;
+  localparam int BUSY         = 0;
+  localparam int COMMITTED    = 1;
+  localparam int LOADED       = 2;
+  localparam int FORMAT_ERROR = 3;
 
   localparam int FILE_WORDS = 1 << 17;
   localparam logic [63:0] UNUSED_WORD = 64'hC0DE_0BAD_5EED_F00D;
@@ -35,9 +36,13 @@
   end
 
   // pclk is started 3.3 ns late so that its edges never line up with clk
+  localparam realtime PCLK_PHASE = 3.3;
+  localparam realtime PCLK_PERIOD = 20.0;
+  localparam realtime PCLK_FIRST_RISE = PCLK_PHASE + PCLK_PERIOD / 2.0;
+
   initial begin
-    #3.3;
-    forever #10.0 pclk = ~pclk;
+    #PCLK_PHASE;
+    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
   end
 
   // Design under test
@@ -106,6 +111,10 @@
     bit enable2;
     logic [63:0] input_beats[];
     logic [63:0] output_beats[];
+    bit marked;
+    bit user_marks[];
+    bit last_marks[];
+    bit format_flag;
 
     function int beats();
       return width * height / 8;
@@ -140,6 +149,166 @@
 
   logic [63:0] file_words [FILE_WORDS];
 
+  // FORMAT_ERROR reference
+
+  localparam realtime NEVER = 1.0e15;
+
+  // Each break gives a window for the flag instead of one edge. It may be set
+  // from the third pclk edge after the beat and must be set by set_by, unless
+  // a clear or a reset came inside its window (must then falls to 0).
+  class format_break;
+    realtime beat;
+    realtime earliest;
+    realtime set_by;
+    realtime window_end;
+    bit      must;
+  endclass
+
+  // A class, so that the checks are not copied into every APB access. Its
+  // mismatches wait in a queue for the bench to report them.
+  class format_reference;
+    real         clk_period = 7.518;
+    format_break breaks[$];
+    int          seen = 0;
+    realtime     last_beat = -1.0;
+    realtime     quiet_from = 0.0;
+    realtime     last_reset = 0.0;
+    realtime     presetn_fall = -1.0;
+    realtime     presetn_rise = -1.0;
+    int          reads_due = 0;
+    int          reads_clear = 0;
+    int          reads_free = 0;
+    string       mismatches[$];
+
+    // Bounds in simulation, where each synchronizer resolves at its first edge
+    function realtime sim_bound();
+      return 9.0 * PCLK_PERIOD + 6.0 * clk_period;
+    endfunction
+
+    function realtime full_bound();
+      return 12.0 * PCLK_PERIOD + 8.0 * clk_period;
+    endfunction
+
+    function realtime edge_after(realtime t, int n);
+      realtime first = PCLK_FIRST_RISE +
+                       PCLK_PERIOD * $floor((t - PCLK_FIRST_RISE) / PCLK_PERIOD + 1.0);
+      return first + PCLK_PERIOD * (n - 1);
+    endfunction
+
+    // When every window is over and the handshake is idle again
+    function realtime quiet_time();
+      realtime quiet = quiet_from + 2.0 * full_bound();
+      foreach (breaks[i])
+        if (breaks[i].window_end > quiet) quiet = breaks[i].window_end;
+      return quiet;
+    endfunction
+
+    function void add_break(realtime t, bit presetn_low);
+      format_break b = new;
+      b.beat = t;
+      b.earliest = edge_after(t, 3);
+      b.window_end = t + sim_bound();
+      b.must = 1'b1;
+      if (presetn_low) begin
+        // Held pending until presetn rises, or lost on the first three clk edges
+        b.window_end = NEVER;
+        b.set_by = NEVER;
+        b.must = $floor((t - presetn_fall) / clk_period) + 1 > 3;
+      end else if (t - quiet_from >= 2.0 * full_bound()) begin
+        b.set_by = b.earliest;
+      end else begin
+        b.set_by = b.window_end;
+      end
+      if (t > quiet_from) quiet_from = t;
+      breaks.push_back(b);
+      last_beat = t;
+      seen++;
+    endfunction
+
+    // A write of 1 to bit 3, its setup phase ending at first_edge
+    function void clear(realtime first_edge, realtime last_edge, bit certain);
+      for (int i = breaks.size() - 1; i >= 0; i--) begin
+        if (last_edge < breaks[i].earliest) continue;
+        if (certain && first_edge > breaks[i].window_end) breaks.delete(i);
+        else breaks[i].must = 1'b0;
+      end
+    endfunction
+
+    function void presetn_fell(realtime t, bit rst_n_low);
+      presetn_fall = t;
+      quiet_from = t;
+      last_reset = t;
+      if (rst_n_low) breaks.delete();
+      for (int i = breaks.size() - 1; i >= 0; i--) begin
+        if (t >= breaks[i].window_end) begin
+          breaks.delete(i);
+        end else begin
+          breaks[i].must = 1'b0;
+          breaks[i].window_end = NEVER;
+        end
+      end
+    endfunction
+
+    function void presetn_rose(realtime t);
+      presetn_rise = t;
+      quiet_from = t;
+      last_reset = t;
+      foreach (breaks[i]) begin
+        if (breaks[i].window_end == NEVER) begin
+          breaks[i].window_end = t + full_bound();
+          if (breaks[i].must) breaks[i].set_by = breaks[i].window_end;
+        end
+      end
+    endfunction
+
+    function void rst_n_changed(realtime t, bit rst_n_low, bit presetn_low);
+      quiet_from = t;
+      last_reset = t;
+      if (rst_n_low && presetn_low) breaks.delete();
+      if (rst_n_low)
+        foreach (breaks[i])
+          if (t < breaks[i].window_end) breaks[i].must = 1'b0;
+    endfunction
+
+    // An access to STATUS whose setup phase started at the pclk edge at sample
+    function void access(bit write, realtime sample, logic [31:0] data, bit certain);
+      if (!write) check(sample, data);
+      else if (data[FORMAT_ERROR]) clear(sample + PCLK_PERIOD, sample + 2.0 * PCLK_PERIOD, certain);
+    endfunction
+
+    // The response of a read is taken after the edge at sample
+    function void check(realtime sample, logic [31:0] status);
+      logic flag = status[FORMAT_ERROR];
+      bit must = 1'b0;
+      bit may = 1'b0;
+      realtime first_cycle = presetn_rise < 0.0 ? -1.0 : edge_after(presetn_rise, 1);
+      string expected;
+      if (last_reset > sample) return;
+      if (presetn_rise < 0.0 || sample - first_cycle > 0.01 || first_cycle - sample > 0.01) begin
+        foreach (breaks[i]) begin
+          if (breaks[i].earliest <= sample + 0.01) may = 1'b1;
+          if (breaks[i].must && breaks[i].set_by <= sample + 0.01) must = 1'b1;
+        end
+      end
+      if (must) reads_due++;
+      else if (!may) reads_clear++;
+      else reads_free++;
+      expected = must ? "1" : may ? "0 or 1" : "0";
+      if (must ? flag === 1'b1 : may ? flag === 1'b0 || flag === 1'b1 : flag === 1'b0) return;
+      mismatches.push_back($sformatf("STATUS read %h: FORMAT_ERROR after the pclk edge at %0.3f ns is %b, expected %s (%0d breaks, last beat at %0.3f ns)",
+                                     status, sample, flag, expected, seen,
+                                     last_beat));
+    endfunction
+  endclass
+
+  format_reference format_model = new;
+  event    break_taken;
+  bit      format_unresolved = 1'b0;
+  realtime deferred_time[$];
+  int      deferred_beat[$];
+  bit      deferred_user[$];
+  bit      deferred_last[$];
+
   // Run state and reporting
 
   string  test_name = "";
@@ -151,19 +320,36 @@
   string  group_name = "";
   int     group_errors = 0;
   bit     armed = 1'b0;
+  bit     stop_requested = 1'b0;
+  string  error_messages[$];
+  longint error_cycles[$];
 
   always @(posedge clk) cycle <= cycle + 1;
 
+  // The simulator copies a function's body into each caller, so error()
+  // only queues its message and report_errors() does the counting.
   function automatic void error(string message);
-    if (finished) return;
-    error_count++;
-    if (first_error == "") first_error = message;
-    if (error_count <= ERROR_LIMIT)
-      $display("ERROR cycle %0d: %s", cycle, message);
+    error_messages.push_back(message);
+    error_cycles.push_back(cycle);
+  endfunction
+
+  function automatic void report_errors();
+    while (format_model.mismatches.size() != 0) error(format_model.mismatches.pop_front());
+    while (error_messages.size() != 0) begin
+      string message = error_messages.pop_front();
+      longint at = error_cycles.pop_front();
+      if (!finished) begin
+        error_count++;
+        if (first_error == "") first_error = message;
+        if (error_count <= ERROR_LIMIT)
+          $display("ERROR cycle %0d: %s", at, message);
+      end
+    end
   endfunction
 
   task automatic finish_run();
     if (finished) forever @(posedge clk);
+    report_errors();
     finished = 1'b1;
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
@@ -171,17 +357,21 @@
     forever @(posedge clk);
   endtask
 
+  // The run ends at the next clk edge, from the watchdog's process
   task automatic fatal(string message);
     error(message);
-    finish_run();
+    stop_requested = 1'b1;
+    forever @(posedge clk);
   endtask
 
   task automatic group_begin(string name);
+    report_errors();
     group_name = name;
     group_errors = error_count;
   endtask
 
   task automatic group_end(string detail = "");
+    report_errors();
     if (detail != "") detail = {detail, ", "};
     if (error_count == group_errors)
       $display("CHECK %s: pass (%scycle %0d)", group_name, detail, cycle);
@@ -191,14 +381,16 @@
   endtask
 
   always @(posedge clk) begin
+    report_errors();
     if (!finished && cycle >= watchdog_limit) begin
       error($sformatf("watchdog: test %s still running after %0d cycles, %s", test_name, cycle,
                       progress()));
+      report_errors();
       finished = 1'b1;
       $display("BENCH FAIL %s", first_error);
       $finish;
     end
-    if (!finished && error_count >= ERROR_LIMIT) finish_run();
+    if (!finished && (error_count >= ERROR_LIMIT || stop_requested)) finish_run();
   end
 
   // Random numbers
@@ -226,7 +418,7 @@
 
   // Case files
 
-  task automatic load_case(input string name, output case_vectors result);
+  task automatic load_case(input string name, output case_vectors result, input bit marked = 1'b0);
     string path;
     int fd;
     longint frame_count;
@@ -261,7 +453,7 @@
           frame.height < 8 || frame.height > 4096 || frame.height % 2 != 0)
         fatal($sformatf("%s: frame %0d has an illegal size %0dx%0d", path, f,
                         frame.width, frame.height));
-      if (position + 2 * frame.beats() >= FILE_WORDS)
+      if (position + 2 * frame.beats() + frame.beats() / 32 + 1 >= FILE_WORDS)
         fatal($sformatf("%s: file too long for the bench", path));
       frame.input_beats = new[frame.beats()];
       frame.output_beats = new[frame.beats()];
@@ -269,6 +461,18 @@
       position += frame.beats();
       foreach (frame.output_beats[b]) frame.output_beats[b] = file_words[position + b];
       position += frame.beats();
+      if (marked) begin
+        frame.marked = 1'b1;
+        frame.format_flag = descriptor[48];
+        frame.user_marks = new[frame.beats()];
+        frame.last_marks = new[frame.beats()];
+        for (int b = 0; b < frame.beats(); b++) begin
+          logic [63:0] marks = file_words[position + b / 32];
+          frame.last_marks[b] = marks[2 * (b % 32)];
+          frame.user_marks[b] = marks[2 * (b % 32) + 1];
+        end
+        position += (frame.beats() + 31) / 32;
+      end
       result.frames.push_back(frame);
     end
     if (file_words[position - 1] === UNUSED_WORD)
@@ -295,6 +499,64 @@
     return frame;
   endfunction
 
+  // Row format
+
+  function automatic bit breaks_format(int width, int beat, bit user, bit last);
+    int row_beats = width / 8;
+    bit row_end = beat % row_beats == row_beats - 1;
+    return last != row_end || (user && beat != 0);
+  endfunction
+
+  function automatic bit frame_breaks_format(frame_vector frame);
+    for (int b = 0; b < frame.beats(); b++)
+      if (breaks_format(frame.width, b, frame.user_marks[b], frame.last_marks[b])) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Same frame with marks of its own, copied or else keeping the row format
+  function automatic frame_vector marked_copy(frame_vector source, string name);
+    frame_vector frame = new;
+    frame.name = name;
+    frame.width = source.width;
+    frame.height = source.height;
+    frame.shift1 = source.shift1;
+    frame.shift2 = source.shift2;
+    frame.enable1 = source.enable1;
+    frame.enable2 = source.enable2;
+    frame.input_beats = source.input_beats;
+    frame.output_beats = source.output_beats;
+    frame.marked = 1'b1;
+    frame.user_marks = new[frame.beats()];
+    frame.last_marks = new[frame.beats()];
+    for (int b = 0; b < frame.beats(); b++) begin
+      frame.user_marks[b] = source.marked ? source.user_marks[b] : b == 0;
+      frame.last_marks[b] = source.marked ? source.last_marks[b] :
+                            b % frame.row_beats() == frame.row_beats() - 1;
+    end
+    frame.format_flag = frame_breaks_format(frame);
+    return frame;
+  endfunction
+
+  function automatic frame_vector with_break(frame_vector source, int beat, bit user, bit last,
+                                             string name);
+    frame_vector frame = marked_copy(source, name);
+    frame.user_marks[beat] = user;
+    frame.last_marks[beat] = last;
+    frame.format_flag = frame_breaks_format(frame);
+    return frame;
+  endfunction
+
+  // Flips tlast or sets tuser on random beats; a flip may undo an earlier one
+  function automatic void random_breaks(frame_vector frame, int count);
+    repeat (count) begin
+      int beat = random_range(0, frame.beats() - 1);
+      int kind = random_range(0, 2);
+      if (kind != 1 || beat == 0) frame.last_marks[beat] = !frame.last_marks[beat];
+      if (kind != 0 && beat != 0) frame.user_marks[beat] = 1'b1;
+    end
+    frame.format_flag = frame_breaks_format(frame);
+  endfunction
+
   // Input stream
 
   class input_job;
@@ -306,6 +568,7 @@
     logic [63:0] data[$];
     bit user[$];
     bit last[$];
+    bit broken[$];
   endclass
 
   input_job source_queue[$];
@@ -328,6 +591,7 @@
       job.data.push_back(random_beat());
       job.user.push_back(1'b0);
       job.last.push_back(chance(50));
+      job.broken.push_back(1'b0);
     end
     if (frame != null) begin
       job.first_beat = job.data.size();
@@ -335,6 +599,10 @@
         bit row_end = (b % frame.row_beats()) == frame.row_beats() - 1;
         bit user = b == 0;
         bit last = row_end;
+        if (frame.marked) begin
+          user = frame.user_marks[b];
+          last = frame.last_marks[b];
+        end
         // Marks inside a frame must be ignored: tuser on the second and the
         // last beat, the first row end without tlast, others at random.
         if (scramble_marks && b != 0) begin
@@ -344,12 +612,14 @@
         job.data.push_back(frame.input_beats[b]);
         job.user.push_back(user);
         job.last.push_back(last);
+        job.broken.push_back(breaks_format(frame.width, b, user, last));
       end
     end
     for (int i = 0; i < stray_after; i++) begin
       job.data.push_back(random_beat());
       job.user.push_back(1'b0);
       job.last.push_back(chance(50));
+      job.broken.push_back(1'b0);
     end
     return job;
   endfunction
@@ -377,6 +647,16 @@
         error("an input beat was taken although no set has been committed");
       if (source_job != null) begin
         if (source_position == source_job.first_beat) frame_entered(source_job);
+        // A captured frame takes whichever set arrived, so its marks are
+        // judged once the output tells which one that was.
+        if (source_job.capture) begin
+          if (source_position >= source_job.first_beat)
+            defer_beat(source_position - source_job.first_beat,
+                       source_job.user[source_position], source_job.last[source_position]);
+        end else if (source_job.broken[source_position]) begin
+          format_break_at($realtime);
+          -> break_taken;
+        end
         source_position++;
         if (source_position >= source_job.data.size()) source_job = null;
       end
@@ -562,40 +842,116 @@
     end
   end
 
+  // FORMAT_ERROR events
+
+  function automatic void format_break_at(realtime t);
+    format_model.add_break(t, !presetn);
+  endfunction
+
+  always @(negedge presetn) format_model.presetn_fell($realtime, !rst_n);
+  always @(posedge presetn) format_model.presetn_rose($realtime);
+  always @(rst_n) format_model.rst_n_changed($realtime, !rst_n, !presetn);
+
+  function automatic void defer_beat(int beat, bit user, bit last);
+    deferred_time.push_back($realtime);
+    deferred_beat.push_back(beat);
+    deferred_user.push_back(user);
+    deferred_last.push_back(last);
+    format_unresolved = 1'b1;
+  endfunction
+
+  function automatic void format_resolve(frame_vector frame);
+    if (deferred_time.size() != 0 && format_model.last_reset > deferred_time[0])
+      error("a reset came while a captured frame was still unjudged");
+    foreach (deferred_time[i])
+      if (deferred_beat[i] < frame.beats() &&
+          breaks_format(frame.width, deferred_beat[i], deferred_user[i], deferred_last[i]))
+        format_break_at(deferred_time[i]);
+    deferred_time.delete();
+    deferred_beat.delete();
+    deferred_user.delete();
+    deferred_last.delete();
+    format_unresolved = 1'b0;
+  endfunction
+
   // APB
 
   realtime apb_free_time = -1.0;
   logic [63:0] loaded_key = '0;
   bit          loaded_valid = 1'b0;
 
-  // A drive from a task right at a clock edge can reach the design at that
-  // same edge in this simulator, so the task drives 1 ns after the edge and
-  // samples at the falling edge of the access phase.
+  // One process drives the bus and callers hand it their access, so that the
+  // body is not copied into every call site. Callers are served in the order
+  // of their tickets, so that a polling loop cannot starve a commit. The
+  // handshake uses events: a wait on a plain variable slows the whole run.
+  int          apb_tickets = 0;
+  int          apb_serving = 0;
+  event        apb_turn;
+  event        apb_request;
+  event        apb_done;
+  bit          apb_requested = 1'b0;
+  bit          apb_request_write;
+  logic [7:0]  apb_request_address;
+  logic [31:0] apb_request_data;
+  logic [31:0] apb_response_data;
+  bit          apb_response_error;
+
   task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit slverr);
+    int ticket = apb_tickets++;
+    while (apb_serving != ticket) @(apb_turn);
+    apb_request_write = write;
+    apb_request_address = address;
+    apb_request_data = wdata;
+    apb_requested = 1'b1;
+    -> apb_request;
+    @(apb_done);
+    rdata = apb_response_data;
+    slverr = apb_response_error;
+    apb_serving++;
+    -> apb_turn;
+  endtask
+
+  // A drive from a task right at a clock edge can reach the design at that
+  // same edge in this simulator, so the driver drives 1 ns after the edge and
+  // samples at the falling edge of the access phase.
+  initial forever begin : apb_driver
+    realtime sample;
+    realtime fall_before;
+    if (!apb_requested) @(apb_request);
     if ($realtime != apb_free_time) begin
       @(posedge pclk);
       #1.0;
     end
+    sample = $realtime - 1.0;
+    fall_before = format_model.presetn_fall;
     apb_psel    = 1'b1;
     apb_penable = 1'b0;
-    apb_pwrite  = write;
-    apb_paddr   = address;
-    apb_pwdata  = wdata;
+    apb_pwrite  = apb_request_write;
+    apb_paddr   = apb_request_address;
+    apb_pwdata  = apb_request_data;
     @(posedge pclk);
     #1.0 apb_penable = 1'b1;
     @(negedge pclk);
     if (apb_pready !== 1'b1)
-      error($sformatf("apb_pready is %b at address %h", apb_pready, address));
-    rdata = apb_prdata;
-    slverr = apb_pslverr;
+      error($sformatf("apb_pready is %b at address %h", apb_pready, apb_request_address));
+    apb_response_data = apb_prdata;
+    apb_response_error = apb_pslverr;
     @(posedge pclk);
     #1.0;
     apb_psel    = 1'b0;
     apb_penable = 1'b0;
     apb_pwrite  = 1'b0;
     apb_free_time = $realtime;
-  endtask
+
+    if (apb_request_address == STATUS_ADDR && apb_response_error === 1'b0 &&
+        !(format_unresolved && !apb_request_write))
+      format_model.access(apb_request_write, sample,
+                          apb_request_write ? apb_request_data : apb_response_data,
+                          presetn && format_model.presetn_fall == fall_before);
+    apb_requested = 1'b0;
+    -> apb_done;
+  end
 
   task automatic apb_write(input logic [7:0] address, input logic [31:0] data,
                            input bit want_error, input string label);
@@ -671,6 +1027,18 @@
     repeat (4) @(posedge clk);
   endtask
 
+  // Both resets together for exactly their minimum length
+  task automatic power_on_minimum();
+    #1.3;
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    repeat (3) @(posedge clk);
+    armed = 1'b1;
+    #(1.3 + period_ns * 4.0 - $realtime) rst_n = 1'b1;
+    #(81.3 - $realtime) presetn = 1'b1;
+    repeat (4) @(posedge clk);
+  endtask
+
   // Asserted 0.4 of a cycle after an edge, held exactly the minimum length
   task automatic pulse_rst_n();
     @(posedge clk);
@@ -739,6 +1107,66 @@
     end
   endtask
 
+  // FORMAT_ERROR checks
+
+  // Returns on the clk edge that takes the break
+  task automatic wait_breaks(input int count, input string label);
+    int waited = 0;
+    while (format_model.seen < count) begin
+      @(break_taken or posedge clk);
+      waited++;
+      if (waited > 40000) fatal($sformatf("%s: break %0d never taken", label, count));
+    end
+  endtask
+
+  // Until every window is over and the handshake is idle again
+  task automatic wait_format_quiet();
+    realtime quiet = format_model.quiet_time();
+    if (quiet > $realtime) #(quiet - $realtime);
+  endtask
+
+  task automatic expect_format_flag(input bit value, input string label);
+    logic [31:0] status;
+    wait_format_quiet();
+    read_status(status);
+    if (status[FORMAT_ERROR] !== value)
+      error($sformatf("%s: STATUS.FORMAT_ERROR is %b, expected %b", label, status[FORMAT_ERROR],
+                      value));
+  endtask
+
+  task automatic clear_format_flag(input string label);
+    apb_write(STATUS_ADDR, 32'h0000_0008, 1'b0, {label, ", clear of FORMAT_ERROR"});
+  endtask
+
+  function automatic void format_counts_reset();
+    format_model.reads_due = 0;
+    format_model.reads_clear = 0;
+    format_model.reads_free = 0;
+  endfunction
+
+  function automatic string format_counts();
+    return $sformatf("STATUS reads: %0d with the flag due, %0d with it clear, %0d inside a window",
+                     format_model.reads_due, format_model.reads_clear, format_model.reads_free);
+  endfunction
+
+  // Reads STATUS, with a clear instead in clear_percent of the accesses,
+  // until the source is idle and every frame has left. The gap between
+  // accesses is 0 or 1 pclk cycle, so both edge parities are sampled.
+  task automatic poll_status(input int clear_percent, input string label, input int max_cycles);
+    logic [31:0] status;
+    longint start = cycle;
+    while (!source_idle() || expected_queue.size() != 0) begin
+      if (cycle - start > max_cycles) begin
+        error($sformatf("%s: not finished after %0d cycles, %s", label, max_cycles, progress()));
+        recover();
+        return;
+      end
+      if (chance(clear_percent)) clear_format_flag(label);
+      else read_status(status);
+      if (chance(50)) #0.5;
+    end
+  endtask
+
   // Frames
 
   // Sends the frames in order. A frame's set is committed after the tuser beat
@@ -814,6 +1242,8 @@
     if (which < 0)
       error($sformatf("%s: output of %0d beats matches neither %s nor %s", label,
                       captured_data.size(), candidates[0].describe(), candidates[1].describe()));
+    else
+      format_resolve(candidates[which]);
   endtask
 
   function automatic void capture_begin();
@@ -860,6 +1290,7 @@
     $display("FIGURE cycles %0d", cycle);
 
     workload_boundaries();
+    format_stays_clear("workload");
   endtask
 
   // Frames of the boundary case back to back, timed from the first beat of row
@@ -923,6 +1354,7 @@
     sink_short_stalls(12, 6);
     run_frames(vectors.frames, 25, 1'b0, 1'b0, name);
     group_end($sformatf("%0d frames", vectors.frames.size()));
+    format_stays_clear(name);
   endtask
 
   task automatic test_stalls();
@@ -947,6 +1379,7 @@
     group_end($sformatf("input held for %0d cycles in a row", blocked_run_max));
 
     stalls_in_rows(blocks);
+    format_stays_clear("stalls");
   endtask
 
   // Long output stalls that start in the middle of odd rows, where the stream
@@ -1036,6 +1469,60 @@
       error($sformatf("the stall brought only %0d frames in flight at once", live_frames_max));
     group_end($sformatf("%0d frames, up to %0d frames in flight", mixed.frames.size(),
                         live_frames_max));
+    format_stays_clear("frames");
+    format_frames();
+  endtask
+
+  task automatic format_stays_clear(input string run);
+    group_begin({run, ": FORMAT_ERROR stays 0 after frames that keep the row format"});
+    expect_format_flag(1'b0, run);
+    group_end();
+  endtask
+
+  // The format case back to back while STATUS is polled, then each frame
+  // alone with the flag read once its last window is over
+  task automatic format_frames();
+    case_vectors format;
+    input_job jobs[$];
+    logic [31:0] status;
+    int flagged = 0;
+    load_case("format", format, 1'b1);
+    watchdog_limit = cycle + 10000;
+    foreach (format.frames[k]) begin
+      frame_vector frame = format.frames[k];
+      watchdog_limit += 2 * 12 * 8 * frame.beats() + 3000;
+      if (frame_breaks_format(frame) != frame.format_flag)
+        error($sformatf("%s: the case gives FORMAT_ERROR %b, the bench's rule %b", frame.name,
+                        frame.format_flag, frame_breaks_format(frame)));
+    end
+
+    group_begin("frames: broken frames of different sizes back to back, bit-exact, STATUS polled with random clears");
+    format_counts_reset();
+    sink_short_stalls(5, 4);
+    start_frames(format.frames, 0, 1'b0, 1'b0, "format", jobs);
+    fork
+      open_frames(format.frames, jobs, "format");
+      poll_status(10, "format back to back", 400000);
+    join
+    wait_format_quiet();
+    read_status(status);
+    clear_format_flag("format back to back");
+    expect_format_flag(1'b0, "format back to back, after the clear");
+    group_end($sformatf("%0d frames, %s", format.frames.size(), format_counts()));
+
+    group_begin("frames: each frame of the format case alone, FORMAT_ERROR as the model gives it");
+    sink_always_ready();
+    foreach (format.frames[k]) begin
+      frame_vector frame = format.frames[k];
+      string label = $sformatf("%s alone", frame.describe());
+      run_frames('{frame}, 0, 1'b0, 1'b0, label);
+      expect_format_flag(frame.format_flag, label);
+      if (frame.format_flag) begin
+        flagged++;
+        clear_format_flag(label);
+      end
+    end
+    group_end($sformatf("%0d frames, %0d of them flagged", format.frames.size(), flagged));
   endtask
 
   task automatic test_input();
@@ -1060,6 +1547,109 @@
     wait_drained("input", 100000);
     repeat (300) @(posedge clk);
     group_end($sformatf("%0d frames, %0d beats taken", frames.size(), input_beats_taken));
+
+    group_begin("input: the marks above set FORMAT_ERROR, a write of 1 to bit 3 clears it");
+    expect_format_flag(1'b1, "after scrambled marks");
+    clear_format_flag("after scrambled marks");
+    expect_format_flag(1'b0, "after the clear");
+    group_end();
+
+    single_breaks(basic.frames[0]);
+    random_format(basic.frames[0]);
+  endtask
+
+  // One break at a time with the handshake idle. A read samples the flag
+  // right after the second or the third pclk edge after the beat: it must be
+  // 0 and 1 there.
+  task automatic single_breaks(input frame_vector basic);
+    frame_vector narrow = identity_of(basic, 8, 8);
+    frame_vector frames[$];
+    int exact[2] = '{0, 0};
+    frames = '{with_break(basic, 0, 1'b1, 1'b1, "tlast on the first beat"),
+               with_break(basic, 4, 1'b0, 1'b1, "tlast in mid-row"),
+               with_break(basic, 7, 1'b0, 1'b0, "row end without tlast"),
+               with_break(basic, 6, 1'b1, 1'b0, "tuser inside the frame"),
+               with_break(basic, 15, 1'b0, 1'b0, "last beat without tlast"),
+               with_break(narrow, 0, 1'b1, 1'b0, "W 8, first beat without tlast"),
+               with_break(narrow, 3, 1'b0, 1'b0, "W 8, row 3 without tlast"),
+               with_break(narrow, 5, 1'b1, 1'b1, "W 8, tuser inside the frame")};
+    watchdog_limit = cycle + 2 * frames.size() * 3000 + 4000;
+
+    group_begin("input: one break at a time, FORMAT_ERROR 0 after the second pclk edge and 1 after the third");
+    sink_short_stalls(10, 3);
+    for (int parity = 0; parity < 2; parity++) begin
+      foreach (frames[k]) begin
+        frame_vector frame = frames[k];
+        string label = $sformatf("%s, %s", frame.name, parity ? "third edge" : "second edge");
+        input_job jobs[$];
+        logic [31:0] status;
+        format_break found;
+        int count = format_model.seen;
+        clear_format_flag(label);
+        wait_format_quiet();
+        start_frames('{frame}, 0, 1'b0, 1'b0, label, jobs);
+        open_frames('{frame}, jobs, label);
+        wait_breaks(count + 1, label);
+        found = format_model.breaks[$];
+        if (found.set_by != found.earliest) error({label, ": the handshake was not idle"});
+        #(found.earliest - PCLK_PERIOD * (parity ? 1.0 : 2.0) + 10.0 - $realtime);
+        read_status(status);
+        if (status[FORMAT_ERROR] !== parity)
+          error($sformatf("%s: FORMAT_ERROR %b after the %s pclk edge after the beat", label,
+                          status[FORMAT_ERROR], parity ? "third" : "second"));
+        exact[parity]++;
+        wait_drained(label, 20000);
+        expect_format_flag(1'b1, label);
+      end
+    end
+    clear_format_flag("single breaks");
+    run_frames('{narrow}, 0, 1'b0, 1'b0, "W 8, row format kept");
+    expect_format_flag(1'b0, "W 8, row format kept");
+    group_end($sformatf("%0d kinds, %0d reads after the second edge, %0d after the third",
+                        frames.size(), exact[0], exact[1]));
+  endtask
+
+  // Random sizes with both passes off, so that the output is the input
+  task automatic random_format(input frame_vector basic);
+    frame_vector frames[$];
+    input_job jobs[$];
+    int broken = 0;
+    for (int k = 0; k < 16; k++) begin
+      frame_vector frame = marked_copy(identity_of(basic, 8 * random_range(1, 32),
+                                                   2 * random_range(4, 6)), "");
+      frame.name = $sformatf("random %0d, %0dx%0d", k, frame.width, frame.height);
+      if (chance(65)) random_breaks(frame, random_range(1, 3));
+      broken += frame.format_flag;
+      frames.push_back(frame);
+    end
+    watchdog_limit = cycle + 20000;
+    foreach (frames[k]) watchdog_limit += 8 * 8 * frames[k].beats() + 2000;
+
+    group_begin("input: random breaks over random frame sizes with stray beats, STATUS polled with random clears");
+    format_counts_reset();
+    sink_short_stalls(8, 4);
+    start_frames(frames, 20, 1'b1, 1'b0, "random breaks", jobs);
+    fork
+      open_frames(frames, jobs, "random breaks");
+      poll_status(8, "random breaks", 400000);
+    join
+    wait_format_quiet();
+    clear_format_flag("random breaks");
+    group_end($sformatf("%0d frames, %0d broken, %s", frames.size(), broken, format_counts()));
+
+    group_begin("input: frames that keep the row format leave FORMAT_ERROR at 0, stray beats with tlast between them");
+    frames.delete();
+    for (int k = 0; k < 4; k++)
+      frames.push_back(identity_of(basic, 8 * random_range(1, 32), 8));
+    expect_format_flag(1'b0, "before correct frames");
+    start_frames(frames, 20, 1'b1, 1'b0, "correct frames", jobs);
+    source_queue.push_back(make_job(null, 20, 0, 1'b0, 12));
+    fork
+      open_frames(frames, jobs, "correct frames");
+      poll_status(0, "correct frames", 100000);
+    join
+    expect_format_flag(1'b0, "after correct frames");
+    group_end($sformatf("%0d frames", frames.size()));
   endtask
 
   task automatic test_apb();
@@ -1082,7 +1672,7 @@
     frame = basic.frames[0];
     identity = identity_of(frame, frame.width, frame.height);
     watchdog_limit = 60000;
-    power_on();
+    power_on_minimum();
     sink_always_ready();
 
     // A source that offers a frame from the first cycle, before any commit
@@ -1127,7 +1717,8 @@
     apb_expect(FRAME_ADDR, 32'h0, "FRAME zero");
     apb_write(CTRL_ADDR, 32'hFFFF_FFFE, 1'b0, "CTRL with COMMIT 0");
     apb_expect(CTRL_ADDR, 32'h0, "CTRL reads 0");
-    apb_write(STATUS_ADDR, 32'hFFFF_FFFF, 1'b1, "write to STATUS");
+    apb_write(STATUS_ADDR, 32'hFFFF_FFF7, 1'b1, "write to STATUS with bit 3 at 0");
+    apb_write(STATUS_ADDR, 32'hFFFF_FFFF, 1'b0, "write to STATUS with bit 3 at 1");
     apb_expect(STATUS_ADDR, 32'h0, "STATUS after writes");
     group_end();
 
@@ -1231,6 +1822,94 @@
     end
     run_frames('{frame}, 0, 1'b0, 1'b0, "frame after presetn");
     group_end();
+
+    status_writes(frame);
+    clear_sweep(frame);
+  endtask
+
+  task automatic status_writes(input frame_vector frame);
+    logic [31:0] refused[] = '{32'h0, 32'hFFFF_FFF7, 32'h7, 32'h1, 32'h4, 32'hF0};
+    logic [31:0] status;
+    logic [31:0] frame_word;
+    logic [31:0] filter_word;
+
+    group_begin("apb: with FORMAT_ERROR set, a STATUS write with bit 3 at 0 gives apb_pslverr and has no effect");
+    run_frames('{with_break(frame, 0, 1'b1, 1'b1, "tlast on the first beat")}, 0, 1'b0, 1'b0,
+               "broken frame");
+    expect_format_flag(1'b1, "after a broken frame");
+    read_status(status);
+    apb_read(FRAME_ADDR, frame_word, 1'b0, "FRAME before STATUS writes");
+    apb_read(FILTER_ADDR, filter_word, 1'b0, "FILTER before STATUS writes");
+    foreach (refused[i])
+      apb_write(STATUS_ADDR, refused[i], 1'b1, $sformatf("write of %h to STATUS", refused[i]));
+    apb_expect(STATUS_ADDR, status, "STATUS after writes with bit 3 at 0");
+    apb_write(STATUS_ADDR, 32'hFFFF_FFFF, 1'b0, "write of all ones to STATUS");
+    apb_expect(STATUS_ADDR, status & ~32'h8, "STATUS after a write of all ones");
+    apb_write(STATUS_ADDR, 32'h0000_0008, 1'b0, "write of 1 to FORMAT_ERROR while it is 0");
+    apb_expect(STATUS_ADDR, status & ~32'h8, "STATUS after a second clear");
+    apb_expect(FRAME_ADDR, frame_word, "FRAME after STATUS writes");
+    apb_expect(FILTER_ADDR, filter_word, "FILTER after STATUS writes");
+    apb_expect(CTRL_ADDR, 32'h0, "CTRL after STATUS writes");
+    group_end($sformatf("STATUS %h with the flag set", status));
+  endtask
+
+  // A clear whose access phase ends from before the beat of a new break to
+  // past its window. The flag is set beforehand, so the clear has work to do.
+  task automatic clear_sweep(input frame_vector frame);
+    frame_vector victim = with_break(frame, 0, 1'b1, 1'b1, "tlast on the first beat");
+    string outcomes[2] = '{"", ""};
+    int kept = 0;
+    int steps = 0;
+    input_job job;
+    realtime clear_end;
+    watchdog_limit = cycle + 2 * 16 * 3000 + 4000;
+
+    group_begin("apb: a write of 1 to FORMAT_ERROR in each pclk cycle around its setting by a new break");
+    format_counts_reset();
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int offset = -3; offset <= 12; offset++) begin
+        string label = $sformatf("clear %0d pclk cycles after the gate, clk phase %0d", offset,
+                                 phase);
+        logic [31:0] status;
+        realtime beat;
+        int count;
+
+        read_status(status);
+        if (status[FORMAT_ERROR] !== 1'b1)
+          run_frames('{victim}, 0, 1'b0, 1'b0, {label, ", setting the flag first"});
+        wait_format_quiet();
+        count = format_model.seen;
+        job = make_job(victim, 0, 0, 1'b0, 0);
+        source_queue.push_back(job);
+        while (s_axis_tready !== 1'b1) @(posedge clk);
+        @(posedge pclk);
+        fork
+          begin
+            repeat (3) @(posedge pclk);
+            #(0.1 + 9.7 * phase);
+            job.gate_open = 1'b1;
+          end
+          begin
+            repeat (3 + offset) @(posedge pclk);
+            clear_format_flag(label);
+            clear_end = $realtime - 1.0;
+          end
+        join
+        wait_breaks(count + 1, label);
+        beat = format_model.last_beat;
+        poll_status(0, label, 20000);
+        wait_format_quiet();
+        read_status(status);
+        outcomes[phase] = {outcomes[phase], $sformatf(" %0.0f:%b", clear_end - beat,
+                                                      status[FORMAT_ERROR])};
+        kept += status[FORMAT_ERROR];
+        steps++;
+      end
+    end
+    $display("INFO clear access end after the beat in ns, then the flag after the window:%s",
+             outcomes[0]);
+    $display("INFO same a half pclk cycle later:%s", outcomes[1]);
+    group_end($sformatf("%0d steps, flag kept in %0d, %s", steps, kept, format_counts()));
   endtask
 
   task automatic test_resets();
@@ -1423,6 +2102,164 @@
                         outcome_count[1][1]));
 
     resets_in_blocks(block_frame, basic.frames[0]);
+    format_resets(basic.frames[0]);
+  endtask
+
+  task automatic format_resets(input frame_vector frame);
+    frame_vector victim = with_break(frame, 0, 1'b1, 1'b1, "tlast on the first beat");
+    frame_vector second = with_break(victim, 3, 1'b0, 1'b0, "breaks on beats 0 and 3");
+    frame_vector fresh = with_break(frame, 9, 1'b0, 1'b0, "row 4 without tlast");
+    input_job jobs[$];
+    input_job job;
+    logic [31:0] status;
+    int first_reads[2];
+    int outcomes[2];
+    int count;
+    string cleared;
+    int gate_cycles;
+    realtime start;
+    realtime fall;
+
+    watchdog_limit = cycle + 200000;
+    sink_always_ready();
+    commit_set(frame, "format resets");
+
+    group_begin("resets: each reset alone in mid-traffic with broken frames");
+    count = format_model.seen;
+    start_frames('{second, second, second}, 0, 1'b0, 1'b0, "rst_n among broken frames", jobs);
+    foreach (jobs[k]) jobs[k].gate_open = 1'b1;
+    wait_breaks(count + 2, "rst_n among broken frames");
+    wait_output_beats(output_beats_total + 20, "rst_n among broken frames");
+    @(posedge clk);
+    #(period_ns * 0.4);
+    assert_rst_n();
+    job = make_job(fresh, 0, 0, 1'b0, 0);
+    job.gate_open = 1'b1;
+    source_queue.push_back(job);
+    #(period_ns * 4.0) rst_n = 1'b1;
+    read_status(status);
+    if (status[FORMAT_ERROR] !== 1'b1) error("FORMAT_ERROR cleared by rst_n alone");
+    loaded_key = frame.set_key();
+    loaded_valid = 1'b1;
+    wait_drained("fresh frame after rst_n", 20000);
+    expect_format_flag(1'b1, "after rst_n among broken frames");
+    // Every break is reported before presetn, so none may set the flag after it
+    count = format_model.seen;
+    start_frames('{second, second}, 0, 1'b0, 1'b0, "presetn among broken frames", jobs);
+    foreach (jobs[k]) jobs[k].gate_open = 1'b1;
+    wait_breaks(count + 4, "presetn among broken frames");
+    wait_output_beats(output_beats_total + 20, "presetn among broken frames");
+    wait_format_quiet();
+    pulse_presetn();
+    apb_expect(STATUS_ADDR, 32'h0, "STATUS read in the first cycle after presetn");
+    wait_drained("presetn among broken frames", 20000);
+    expect_format_flag(1'b0, "frames go on after presetn");
+    run_frames('{fresh}, 0, 1'b0, 1'b0, "broken frame with the kept set");
+    expect_format_flag(1'b1, "broken frame after presetn");
+    group_end("rst_n keeps the flag, presetn clears it, frames bit-exact");
+
+    // rst_n from the beat of a break to past the handshake of a second one,
+    // which waits in the pending flop; a fresh break must then be reported
+    group_begin("resets: rst_n alone in each clk cycle after a break, then a fresh broken frame");
+    first_reads = '{0, 0};
+    format_counts_reset();
+    commit_set(frame, "rst_n after a break");
+    for (int step = 0; step < 48; step++) begin
+      string label = $sformatf("rst_n %0d cycles after a break", step);
+      clear_format_flag(label);
+      wait_format_quiet();
+      count = format_model.seen;
+      job = make_job(second, 0, 0, 1'b0, 0);
+      job.gate_open = 1'b1;
+      source_queue.push_back(job);
+      wait_breaks(count + 1, label);
+      repeat (step) @(posedge clk);
+      #(period_ns * 0.4);
+      assert_rst_n();
+      job = make_job(fresh, 0, 0, 1'b0, 0);
+      job.gate_open = 1'b1;
+      source_queue.push_back(job);
+      #(period_ns * 4.0) rst_n = 1'b1;
+      read_status(status);
+      first_reads[status[FORMAT_ERROR]]++;
+      loaded_key = frame.set_key();
+      loaded_valid = 1'b1;
+      poll_status(0, label, 20000);
+      expect_format_flag(1'b1, {label, ", fresh break"});
+    end
+    group_end($sformatf("48 steps, flag %0d times 0 and %0d times 1 in the first cycle after rst_n, %s",
+                        first_reads[0], first_reads[1], format_counts()));
+
+    group_begin("resets: presetn alone with a break on each clk edge from 30 before it falls to 14 after");
+    outcomes = '{0, 0};
+    cleared = "";
+    format_counts_reset();
+    for (int edge_number = -30; edge_number <= 14; edge_number++) begin
+      string label = $sformatf("break on clk edge %0d after presetn falls", edge_number);
+      gate_cycles = edge_number > 2 ? edge_number - 2 : 0;
+      clear_format_flag(label);
+      wait_format_quiet();
+      count = format_model.seen;
+      job = make_job(victim, 0, 0, 1'b0, 0);
+      source_queue.push_back(job);
+      while (s_axis_tready !== 1'b1) @(posedge clk);
+      @(posedge clk);
+      #0.1;
+      // The beat is on offer one edge after the gate opens and taken on the next
+      start = $realtime;
+      fall = start - 0.1 + (gate_cycles + 2) * period_ns - (edge_number - 0.6) * period_ns;
+      fork
+        begin
+          #(gate_cycles * period_ns);
+          job.gate_open = 1'b1;
+        end
+        begin
+          #(fall - start);
+          presetn = 1'b0;
+          #80.0 presetn = 1'b1;
+        end
+      join
+      apb_expect(STATUS_ADDR, 32'h0, {label, ", STATUS read in the first cycle after presetn"});
+      wait_breaks(count + 1, label);
+      if ($floor((format_model.last_beat - fall) / period_ns) + 1 != edge_number)
+        $display("INFO %s: taken %0.3f ns after presetn fell", label,
+                 format_model.last_beat - fall);
+      poll_status(0, label, 20000);
+      wait_format_quiet();
+      read_status(status);
+      outcomes[status[FORMAT_ERROR]]++;
+      if (!status[FORMAT_ERROR]) cleared = {cleared, $sformatf(" %0d", edge_number)};
+    end
+    $display("INFO presetn: FORMAT_ERROR 0 afterwards for breaks on clk edges%s", cleared);
+    group_end($sformatf("45 steps, flag 1 afterwards in %0d, 0 in %0d, %s", outcomes[1],
+                        outcomes[0], format_counts()));
+
+    group_begin("resets: both resets together at their minimum length at random points after breaks");
+    format_counts_reset();
+    for (int trial = 0; trial < 4; trial++) begin
+      string label = $sformatf("both resets, trial %0d", trial);
+      realtime gap = 0.1 + real'(random_range(0, 70)) / 10.0;
+      commit_set(frame, label);
+      count = format_model.seen;
+      start_frames('{second, victim}, 0, 1'b0, 1'b0, label, jobs);
+      foreach (jobs[k]) jobs[k].gate_open = 1'b1;
+      wait_breaks(count + 1 + random_range(0, 2), label);
+      repeat (random_range(0, 30)) @(posedge clk);
+      #gap;
+      presetn = 1'b0;
+      assert_rst_n();
+      #(period_ns * 4.0) rst_n = 1'b1;
+      #(80.0 - period_ns * 4.0) presetn = 1'b1;
+      apb_expect(STATUS_ADDR, 32'h0, {label, ", STATUS read in the first cycle after both"});
+      repeat (300) @(posedge clk);
+      apb_expect(STATUS_ADDR, 32'h0, {label, ", STATUS later"});
+      expect_format_flag(1'b0, label);
+      commit_set(frame, label);
+      run_frames('{fresh}, 0, 1'b0, 1'b0, {label, ", broken frame after the commit"});
+      expect_format_flag(1'b1, {label, ", broken frame after the commit"});
+      clear_format_flag(label);
+    end
+    group_end($sformatf("4 trials, %s", format_counts()));
   endtask
 
   // rst_n in each cycle of one period while both passes have blocks in the
@@ -1481,6 +2318,7 @@
       random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
     if (random_state == 0) random_state = 32'h2545_F491;
     if (!$value$plusargs("test=%s", test_name)) fatal("no +test given");
+    void'($value$plusargs("period_ns=%f", format_model.clk_period));
     $display("test %s, clk period %0.3f ns, seed state %h", test_name, period_ns, random_state);
 
     case (test_name)
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -2,9 +2,20 @@
 # Build the nlm_top bench with Verilator and run its runs. Usage: run_bench.sh [test ...]
 set -uo pipefail
 
-root=$(cd "$(dirname "$0")/.." && pwd)
+# RTL and bench from beside this script, cases from the project root above it,
+# so that the patched copy under build/ runs its own RTL on the same cases
+sources=$(cd "$(dirname "$0")/.." && pwd)
+root=$sources
+while [ ! -d "$root/tests/cases" ] && [ "$root" != / ]; do
+  root=$(dirname "$root")
+done
+[ -d "$root/tests/cases" ] || { echo "no tests/cases above $sources"; exit 1; }
 cd "$root"
-build=build/bench
+if [ "$sources" = "$root" ]; then
+  build=${BENCH_BUILD:-build/bench}
+else
+  build=${BENCH_BUILD:-$sources/bench}
+fi
 period_ns=7.518
 kit=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref
 
@@ -27,11 +38,11 @@
 if [ -n "${BENCH_DUT:-}" ]; then
   dut=($BENCH_DUT)
 else
-  dut=(rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv
+  dut=("$sources"/rtl/common/*.sv "$sources"/rtl/tile/*.sv "$sources"/rtl/top/*.sv
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
-  if [ -f tb/unit/sg13g2_slgcp_1_model.v ]; then
-    dut+=(tb/unit/sg13g2_slgcp_1_model.v)
+  if [ -f "$sources/tb/unit/sg13g2_slgcp_1_model.v" ]; then
+    dut+=("$sources/tb/unit/sg13g2_slgcp_1_model.v")
   else
     dut+=(-v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
   fi
@@ -41,7 +52,7 @@
 echo "building in $build"
 if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -DFUNCTIONAL \
        --top-module nlm_top_tb --Mdir "$build/obj" -o nlm_top_tb \
-       tb/nlm_top_tb.sv "${dut[@]}" > "$build/build.log" 2>&1; then
+       "$sources/tb/nlm_top_tb.sv" "${dut[@]}" > "$build/build.log" 2>&1; then
   grep -m 20 '%Error' "$build/build.log"
   echo "build failed, see $build/build.log"
   exit 1
