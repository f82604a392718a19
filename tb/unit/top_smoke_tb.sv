// Smoke testbench for nlm_top: frames from a case file, checked beat by beat
//
// Plusargs: +case=FILE  +ready=PERCENT (m_axis_tready probability)
//           +gaps=PERCENT (chance of an idle input cycle)  +reset_at=N (assert
//           rst_n alone after N output beats, then send the frames again)
//           +stall_at=N +stall_cycles=M (hold m_axis_tready low for M cycles
//           after N beats)  +seed=N  +timeout=CYCLES
`timescale 1ns/1ps
module top_smoke_tb;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // Falling edges at the start, so the asynchronous resets act at once
  initial begin
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  always #3.759 clk = !clk;
  always #10.0 pclk = !pclk;

  // Device under test
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [7:0]  apb_paddr = 8'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [63:0] s_axis_tdata = 64'd0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic [4:0]  scan_out;

  nlm_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (5'd0),
    .scan_out      (scan_out)
  );

  // Case file
  longint unsigned words [$];
  int              frames;
  int              frame_width [64];
  int              frame_height [64];
  longint unsigned frame_descriptor [64];
  int              input_start [64];
  int              expect_start [64];

  task automatic load_case(string path);
    int fd;
    string line;
    longint unsigned value;
    int at;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    while (!$feof(fd)) begin
      void'($fgets(line, fd));
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", value) == 1)
        words.push_back(value);
    end
    $fclose(fd);
    frames = int'(words[0]);
    at = 1;
    for (int f = 0; f < frames; f++) begin
      int beats;
      frame_descriptor[f] = words[at];
      frame_width[f]  = int'(words[at][15:0]);
      frame_height[f] = int'(words[at][31:16]);
      beats = frame_width[f] * frame_height[f] / 8;
      input_start[f]  = at + 1;
      expect_start[f] = at + 1 + beats;
      at = at + 1 + 2 * beats;
    end
  endtask

  // APB
  task automatic apb_write(logic [7:0] address, logic [31:0] data);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_pwrite  = 1'b1;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_read(logic [7:0] address, output logic [31:0] data);
    @(negedge pclk);
    apb_psel   = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr  = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1;
    data = apb_prdata;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic configure(int f);
    logic [31:0] status;
    longint unsigned d;
    d = frame_descriptor[f];
    apb_write(8'h04, {3'd0, d[28:16], 7'd0, d[8:0]});
    apb_write(8'h08, {22'd0, d[41], d[40], d[39:36], d[35:32]});
    do
      apb_read(8'h0c, status);
    while (status[0]);
    apb_write(8'h00, 32'd1);
    do
      apb_read(8'h0c, status);
    while (status[0] || !status[2]);
  endtask

  // Settings
  int ready_percent = 100;
  int gap_percent = 0;
  int reset_at = -1;
  int timeout = 4000000;
  int seed = 1;
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Input side: frame f waits for its own configuration
  int configured = -1;
  int opened = -1;
  bit abort_input = 1'b0;

  // Stimulus changes half a period after the rising edge, so the DUT always
  // samples settled values.
  task automatic send_frames();
    for (int f = 0; f < frames; f++) begin
      int beats;
      beats = frame_width[f] * frame_height[f] / 8;
      wait (configured >= f || abort_input);
      if (abort_input)
        return;
      @(negedge clk);
      for (int b = 0; b < beats; b++) begin
        while ($urandom_range(99) < gap_percent) begin
          s_axis_tvalid = 1'b0;
          @(negedge clk);
        end
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = words[input_start[f] + b];
        s_axis_tuser  = b == 0;
        s_axis_tlast  = (b % (frame_width[f] / 8)) == frame_width[f] / 8 - 1;
        #0.5;
        while (!s_axis_tready && !abort_input) begin
          @(negedge clk);
          #0.5;
        end
        if (abort_input) begin
          s_axis_tvalid = 1'b0;
          return;
        end
        if (b == 0)
          opened = f;
        @(negedge clk);
      end
      s_axis_tvalid = 1'b0;
      s_axis_tuser  = 1'b0;
    end
  endtask

  task automatic configure_frames();
    for (int f = 0; f < frames; f++) begin
      wait (opened >= f - 1 || abort_input);
      if (abort_input)
        return;
      configure(f);
      configured = f;
    end
  endtask

  // Output side
  int     received = 0;
  int     expected_total = 0;
  int     frame_of_beat [$];
  int     index_of_beat [$];
  longint beat_cycle [$];
  logic [63:0] held_data;
  logic        held_valid = 1'b0;

  int stall_at = -1;
  int stall_cycles = 1000;
  int stall_left = 0;

  always @(negedge clk) begin
    if (received == stall_at && stall_left == 0) begin
      stall_left = stall_cycles;
      stall_at = -1;
    end
    if (stall_left > 0) begin
      stall_left--;
      m_axis_tready = 1'b0;
    end else if (rst_n && $urandom_range(99) < ready_percent)
      m_axis_tready = 1'b1;
    else
      m_axis_tready = 1'b0;
  end

  // Stability under backpressure
  always @(negedge clk) begin
    #1;
    if (held_valid && m_axis_tdata !== held_data) begin
      $display("FAIL: m_axis_tdata changed while stalled at cycle %0d", cycle);
      errors++;
    end
    held_valid <= m_axis_tvalid && !m_axis_tready;
    held_data  <= m_axis_tdata;
  end

  task automatic check_beat(int n);
    int f;
    int k;
    int per_row;
    longint unsigned want;
    f = frame_of_beat[n];
    k = index_of_beat[n];
    per_row = frame_width[f] / 8;
    want = words[expect_start[f] + k];
    if (m_axis_tdata !== want[63:0] ||
        m_axis_tuser !== (k == 0) ||
        m_axis_tlast !== (k % per_row == per_row - 1)) begin
      if (errors < 20)
        $display("FAIL: frame %0d row %0d beat %0d: got %h user %b last %b, want %h",
                 f, k / per_row, k % per_row, m_axis_tdata, m_axis_tuser, m_axis_tlast, want);
      errors++;
    end
  endtask

  always @(negedge clk) begin
    #1;
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (received >= expected_total) begin
        $display("FAIL: extra output beat %h", m_axis_tdata);
        errors++;
      end else begin
        check_beat(received);
        beat_cycle.push_back(cycle);
      end
      received++;
    end
  end

  // Rate over whole rows of one frame, and over all frames after the first
  task automatic report_rate();
    int base;
    base = 0;
    for (int f = 0; f < frames; f++) begin
      int per_row;
      int first;
      int last;
      longint span;
      per_row = frame_width[f] * 1 / 8;
      if (frame_height[f] >= 24) begin
        first = base + 8 * per_row;
        last  = base + (frame_height[f] - 8) * per_row;
        span  = beat_cycle[last] - beat_cycle[first];
        $display("rate: frame %0d %0dx%0d rows 8 to %0d: %.4f cycles/pixel, %.3f Mpixel/s",
                 f, frame_width[f], frame_height[f], frame_height[f] - 8,
                 real'(span) / real'((last - first) * 8),
                 133.0 * real'((last - first) * 8) / real'(span));
      end
      base += frame_width[f] * frame_height[f] / 8;
    end
    if (frames >= 3) begin
      int first;
      int last;
      longint span;
      first = frame_width[0] * frame_height[0] / 8;
      last  = expected_total - 1;
      span  = beat_cycle[last] - beat_cycle[first];
      $display("rate: frames 1 to %0d back to back: %.4f cycles/pixel, %.3f Mpixel/s",
               frames - 1, real'(span) / real'((last - first) * 8),
               133.0 * real'((last - first) * 8) / real'(span));
    end
  endtask

  task automatic expect_frames();
    frame_of_beat.delete();
    index_of_beat.delete();
    beat_cycle.delete();
    for (int f = 0; f < frames; f++)
      for (int k = 0; k < frame_width[f] * frame_height[f] / 8; k++) begin
        frame_of_beat.push_back(f);
        index_of_beat.push_back(k);
      end
    expected_total = frame_of_beat.size();
    received = 0;
  endtask

  // Trace of the main events, with +debug
  bit debug = 1'b0;

  always @(posedge clk) begin
    if (debug && dut.u_scheduler.issue_valid && (dut.phase == 0 || dut.phase == 9))
      $display("%0d issue pass %0d cx %0d cy %0d", cycle, dut.u_scheduler.issue_pass + 1,
               dut.u_scheduler.issue_cx, dut.u_scheduler.issue_cy);
    if (debug && dut.phase == 0)
      $display("%0d rows_in %0d rel1 %0d rows_mid %0d rel2 %0d landed %0d/%0d out %0d/%0d/%0d ring %0d/%0d frames %0d/%0d",
               cycle, dut.rows_in, dut.release1, dut.rows_mid, dut.u_scheduler.release2,
               dut.landed_sequence, dut.landed_cx, dut.out_sequence, dut.out_kind, dut.out_column,
               dut.ring_row, dut.ring_column, dut.frames_in, dut.frames_out);
  end

  // Idle slots of a pass that has a frame to work on, with +idle
  bit idle_trace = 1'b0;

  always @(posedge clk) begin
    if (idle_trace && dut.phase == 17 && dut.u_scheduler.frame1_live && !dut.u_scheduler.ready1)
      $display("%0d idle1 frame %0d cy %0d cx %0d in %b free %b read %b", cycle, dut.u_scheduler.frame1,
               dut.u_scheduler.cy1, dut.u_scheduler.cx1, dut.u_scheduler.rows_ready1,
               dut.u_scheduler.ring_free1, dut.u_scheduler.output_read1);
    if (idle_trace && dut.phase == 8 && dut.u_scheduler.frame2_live && !dut.u_scheduler.ready2)
      $display("%0d idle2 frame %0d cy %0d cx %0d mid %b held %b", cycle, dut.u_scheduler.frame2,
               dut.u_scheduler.cy2, dut.u_scheduler.cx2, dut.u_scheduler.rows_ready2,
               dut.u_scheduler.held_free2);
  end

  // Main
  initial begin
    string path;
    debug = $test$plusargs("debug");
    idle_trace = $test$plusargs("idle");
    if (!$value$plusargs("case=%s", path)) begin
      $display("FAIL: no +case");
      $finish;
    end
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("timeout=%d", timeout));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall_at=%d", stall_at));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    void'($urandom(seed));
    load_case(path);
    expect_frames();
    $display("case %s: %0d frames, %0d output beats", path, frames, expected_total);

    repeat (5) @(posedge pclk);
    presetn = 1'b1;
    rst_n = 1'b1;

    if (reset_at >= 0) begin
      // Run until some output has left, then reset the compute side alone
      fork
        send_frames();
        configure_frames();
      join_none
      fork
        wait (received >= reset_at || received >= expected_total);
        repeat (timeout) @(posedge clk);
      join_any
      disable fork;
      abort_input = 1'b1;
      @(negedge clk);
      rst_n = 1'b0;
      s_axis_tvalid = 1'b0;
      repeat (6) @(negedge clk);
      if (m_axis_tvalid !== 1'b0 || s_axis_tready !== 1'b0) begin
        $display("FAIL: outputs not idle in reset");
        errors++;
      end
      disable fork;
      rst_n = 1'b1;
      repeat (3) @(negedge clk);
      if (s_axis_tready !== 1'b0) begin
        $display("FAIL: s_axis_tready high before the set is loaded");
        errors++;
      end
      $display("reset after %0d beats, sending again", received);
      abort_input = 1'b0;
      configured = -1;
      opened = -1;
      expect_frames();
    end

    fork
      send_frames();
      configure_frames();
    join_none
    fork
      begin
        wait (received >= expected_total);
        repeat (200) @(posedge clk);
      end
      begin
        repeat (timeout) @(posedge clk);
        $display("FAIL: timeout with %0d of %0d beats", received, expected_total);
        errors++;
      end
    join_any
    disable fork;

    if (received == expected_total && ready_percent == 100 && gap_percent == 0)
      report_rate();
    if (errors == 0 && received == expected_total)
      $display("PASS: %0d beats", received);
    else
      $display("FAIL: %0d errors, %0d of %0d beats", errors, received, expected_total);
    $finish;
  end

endmodule
