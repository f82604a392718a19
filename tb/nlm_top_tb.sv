// Self-checking top-level testbench of nlm_top
`timescale 1ns / 1ps

module nlm_top_tb;

  localparam logic [7:0] CTRL_ADDR   = 8'h00;
  localparam logic [7:0] FRAME_ADDR  = 8'h04;
  localparam logic [7:0] FILTER_ADDR = 8'h08;
  localparam logic [7:0] STATUS_ADDR = 8'h0C;

  localparam logic [31:0] FRAME_RESET  = 32'h0100_0100;
  localparam logic [31:0] FILTER_RESET = 32'h0000_0344;
  localparam logic [31:0] FRAME_MASK   = 32'h1FFF_01FF;
  localparam logic [31:0] FILTER_MASK  = 32'h0000_03FF;

  localparam int BUSY         = 0;
  localparam int COMMITTED    = 1;
  localparam int LOADED       = 2;
  localparam int FORMAT_ERROR = 3;

  localparam int FILE_WORDS = 1 << 17;
  localparam logic [63:0] UNUSED_WORD = 64'hC0DE_0BAD_5EED_F00D;
  localparam int ERROR_LIMIT = 30;

  // Clocks and resets

  real period_ns = 7.518;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk is started 3.3 ns late so that its edges never line up with clk
  localparam realtime PCLK_PHASE = 3.3;
  localparam realtime PCLK_PERIOD = 20.0;
  localparam realtime PCLK_FIRST_RISE = PCLK_PHASE + PCLK_PERIOD / 2.0;

  initial begin
    #PCLK_PHASE;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Design under test

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [7:0]  apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [63:0] s_axis_tdata = '0;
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

  // Vectors

  class frame_vector;
    string name;
    int width;
    int height;
    int shift1;
    int shift2;
    bit enable1;
    bit enable2;
    logic [63:0] input_beats[];
    logic [63:0] output_beats[];
    bit marked;
    bit user_marks[];
    bit last_marks[];
    bit format_flag;

    function int beats();
      return width * height / 8;
    endfunction

    function int row_beats();
      return width / 8;
    endfunction

    function logic [31:0] frame_word();
      return {3'b0, 13'(height), 7'b0, 9'(width)};
    endfunction

    function logic [31:0] filter_word();
      return {22'b0, enable2, enable1, 4'(shift2), 4'(shift1)};
    endfunction

    function logic [63:0] set_key();
      return {frame_word(), filter_word()};
    endfunction

    function string describe();
      return $sformatf("%s (%0dx%0d shift %0d/%0d enable %0d/%0d)", name, width, height,
                       shift1, shift2, enable1, enable2);
    endfunction
  endclass

  class case_vectors;
    string name;
    frame_vector frames[$];
  endclass

  logic [63:0] file_words [FILE_WORDS];

  // FORMAT_ERROR reference

  localparam realtime NEVER = 1.0e15;

  // Each break gives a window for the flag instead of one edge. It may be set
  // from the third pclk edge after the beat and must be set by set_by, unless
  // a clear or a reset came inside its window (must then falls to 0).
  class format_break;
    realtime beat;
    realtime earliest;
    realtime set_by;
    realtime window_end;
    bit      must;
  endclass

  // A class, so that the checks are not copied into every APB access. Its
  // mismatches wait in a queue for the bench to report them.
  class format_reference;
    real         clk_period = 7.518;
    format_break breaks[$];
    int          seen = 0;
    realtime     last_beat = -1.0;
    realtime     quiet_from = 0.0;
    realtime     last_reset = 0.0;
    realtime     presetn_fall = -1.0;
    realtime     presetn_rise = -1.0;
    int          reads_due = 0;
    int          reads_clear = 0;
    int          reads_free = 0;
    string       mismatches[$];

    // Bounds in simulation, where each synchronizer resolves at its first edge
    function realtime sim_bound();
      return 9.0 * PCLK_PERIOD + 6.0 * clk_period;
    endfunction

    function realtime full_bound();
      return 12.0 * PCLK_PERIOD + 8.0 * clk_period;
    endfunction

    function realtime edge_after(realtime t, int n);
      realtime first = PCLK_FIRST_RISE +
                       PCLK_PERIOD * $floor((t - PCLK_FIRST_RISE) / PCLK_PERIOD + 1.0);
      return first + PCLK_PERIOD * (n - 1);
    endfunction

    // When every window is over and the handshake is idle again
    function realtime quiet_time();
      realtime quiet = quiet_from + 2.0 * full_bound();
      foreach (breaks[i])
        if (breaks[i].window_end > quiet) quiet = breaks[i].window_end;
      return quiet;
    endfunction

    function void add_break(realtime t, bit presetn_low);
      format_break b = new;
      b.beat = t;
      b.earliest = edge_after(t, 3);
      b.window_end = t + sim_bound();
      b.must = 1'b1;
      if (presetn_low) begin
        // Held pending until presetn rises, or lost on the first three clk edges
        b.window_end = NEVER;
        b.set_by = NEVER;
        b.must = $floor((t - presetn_fall) / clk_period) + 1 > 3;
      end else if (t - quiet_from >= 2.0 * full_bound()) begin
        b.set_by = b.earliest;
      end else begin
        b.set_by = b.window_end;
      end
      if (t > quiet_from) quiet_from = t;
      breaks.push_back(b);
      last_beat = t;
      seen++;
    endfunction

    // A write of 1 to bit 3, its setup phase ending at first_edge
    function void clear(realtime first_edge, realtime last_edge, bit certain);
      for (int i = breaks.size() - 1; i >= 0; i--) begin
        if (last_edge < breaks[i].earliest) continue;
        if (certain && first_edge > breaks[i].window_end) breaks.delete(i);
        else breaks[i].must = 1'b0;
      end
    endfunction

    function void presetn_fell(realtime t, bit rst_n_low);
      presetn_fall = t;
      quiet_from = t;
      last_reset = t;
      if (rst_n_low) breaks.delete();
      for (int i = breaks.size() - 1; i >= 0; i--) begin
        if (t >= breaks[i].window_end) begin
          breaks.delete(i);
        end else begin
          breaks[i].must = 1'b0;
          breaks[i].window_end = NEVER;
        end
      end
    endfunction

    function void presetn_rose(realtime t);
      presetn_rise = t;
      quiet_from = t;
      last_reset = t;
      foreach (breaks[i]) begin
        if (breaks[i].window_end == NEVER) begin
          breaks[i].window_end = t + full_bound();
          if (breaks[i].must) breaks[i].set_by = breaks[i].window_end;
        end
      end
    endfunction

    function void rst_n_changed(realtime t, bit rst_n_low, bit presetn_low);
      quiet_from = t;
      last_reset = t;
      if (rst_n_low && presetn_low) breaks.delete();
      if (rst_n_low)
        foreach (breaks[i])
          if (t < breaks[i].window_end) breaks[i].must = 1'b0;
    endfunction

    // An access to STATUS whose setup phase started at the pclk edge at sample
    function void access(bit write, realtime sample, logic [31:0] data, bit certain);
      if (!write) check(sample, data);
      else if (data[FORMAT_ERROR]) clear(sample + PCLK_PERIOD, sample + 2.0 * PCLK_PERIOD, certain);
    endfunction

    // The response of a read is taken after the edge at sample
    function void check(realtime sample, logic [31:0] status);
      logic flag = status[FORMAT_ERROR];
      bit must = 1'b0;
      bit may = 1'b0;
      realtime first_cycle = presetn_rise < 0.0 ? -1.0 : edge_after(presetn_rise, 1);
      string expected;
      if (last_reset > sample) return;
      if (presetn_rise < 0.0 || sample - first_cycle > 0.01 || first_cycle - sample > 0.01) begin
        foreach (breaks[i]) begin
          if (breaks[i].earliest <= sample + 0.01) may = 1'b1;
          if (breaks[i].must && breaks[i].set_by <= sample + 0.01) must = 1'b1;
        end
      end
      if (must) reads_due++;
      else if (!may) reads_clear++;
      else reads_free++;
      expected = must ? "1" : may ? "0 or 1" : "0";
      if (must ? flag === 1'b1 : may ? flag === 1'b0 || flag === 1'b1 : flag === 1'b0) return;
      mismatches.push_back($sformatf("STATUS read %h: FORMAT_ERROR after the pclk edge at %0.3f ns is %b, expected %s (%0d breaks, last beat at %0.3f ns)",
                                     status, sample, flag, expected, seen,
                                     last_beat));
    endfunction
  endclass

  format_reference format_model = new;
  event    break_taken;
  bit      format_unresolved = 1'b0;
  realtime deferred_time[$];
  int      deferred_beat[$];
  bit      deferred_user[$];
  bit      deferred_last[$];

  // Run state and reporting

  string  test_name = "";
  longint cycle = 0;
  longint watchdog_limit = 50000;
  int     error_count = 0;
  string  first_error = "";
  bit     finished = 1'b0;
  string  group_name = "";
  int     group_errors = 0;
  bit     armed = 1'b0;
  bit     stop_requested = 1'b0;
  string  error_messages[$];
  longint error_cycles[$];

  always @(posedge clk) cycle <= cycle + 1;

  // The simulator copies a function's body into each caller, so error()
  // only queues its message and report_errors() does the counting.
  function automatic void error(string message);
    error_messages.push_back(message);
    error_cycles.push_back(cycle);
  endfunction

  function automatic void report_errors();
    while (format_model.mismatches.size() != 0) error(format_model.mismatches.pop_front());
    while (error_messages.size() != 0) begin
      string message = error_messages.pop_front();
      longint at = error_cycles.pop_front();
      if (!finished) begin
        error_count++;
        if (first_error == "") first_error = message;
        if (error_count <= ERROR_LIMIT)
          $display("ERROR cycle %0d: %s", at, message);
      end
    end
  endfunction

  task automatic finish_run();
    if (finished) forever @(posedge clk);
    report_errors();
    finished = 1'b1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    $finish;
    forever @(posedge clk);
  endtask

  // The run ends at the next clk edge, from the watchdog's process
  task automatic fatal(string message);
    error(message);
    stop_requested = 1'b1;
    forever @(posedge clk);
  endtask

  task automatic group_begin(string name);
    report_errors();
    group_name = name;
    group_errors = error_count;
  endtask

  task automatic group_end(string detail = "");
    report_errors();
    if (detail != "") detail = {detail, ", "};
    if (error_count == group_errors)
      $display("CHECK %s: pass (%scycle %0d)", group_name, detail, cycle);
    else
      $display("CHECK %s: FAIL (%0d errors, cycle %0d)", group_name, error_count - group_errors,
               cycle);
  endtask

  always @(posedge clk) begin
    report_errors();
    if (!finished && cycle >= watchdog_limit) begin
      error($sformatf("watchdog: test %s still running after %0d cycles, %s", test_name, cycle,
                      progress()));
      report_errors();
      finished = 1'b1;
      $display("BENCH FAIL %s", first_error);
      $finish;
    end
    if (!finished && (error_count >= ERROR_LIMIT || stop_requested)) finish_run();
  end

  // Random numbers

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random_word() % 100) < percent;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic logic [63:0] random_beat();
    return {random_word(), random_word()};
  endfunction

  // Case files

  task automatic load_case(input string name, output case_vectors result, input bit marked = 1'b0);
    string path;
    int fd;
    longint frame_count;
    int position;

    result = new;
    result.name = name;
    path = {"tests/cases/", name, ".hex"};
    fd = $fopen(path, "r");
    if (fd == 0) fatal({"case file ", path, " is missing"});
    $fclose(fd);

    foreach (file_words[i]) file_words[i] = UNUSED_WORD;
    $readmemh(path, file_words);

    frame_count = longint'(file_words[0]);
    if (frame_count < 1 || frame_count > 64)
      fatal($sformatf("%s: frame count %0d out of range", path, frame_count));
    position = 1;
    for (int f = 0; f < frame_count; f++) begin
      frame_vector frame = new;
      logic [63:0] descriptor = file_words[position];
      position++;
      frame.name    = $sformatf("%s[%0d]", name, f);
      frame.width   = int'(descriptor[15:0]);
      frame.height  = int'(descriptor[31:16]);
      frame.shift1  = int'(descriptor[35:32]);
      frame.shift2  = int'(descriptor[39:36]);
      frame.enable1 = descriptor[40];
      frame.enable2 = descriptor[41];
      if (frame.width < 8 || frame.width > 256 || frame.width % 8 != 0 ||
          frame.height < 8 || frame.height > 4096 || frame.height % 2 != 0)
        fatal($sformatf("%s: frame %0d has an illegal size %0dx%0d", path, f,
                        frame.width, frame.height));
      if (position + 2 * frame.beats() + frame.beats() / 32 + 1 >= FILE_WORDS)
        fatal($sformatf("%s: file too long for the bench", path));
      frame.input_beats = new[frame.beats()];
      frame.output_beats = new[frame.beats()];
      foreach (frame.input_beats[b]) frame.input_beats[b] = file_words[position + b];
      position += frame.beats();
      foreach (frame.output_beats[b]) frame.output_beats[b] = file_words[position + b];
      position += frame.beats();
      if (marked) begin
        frame.marked = 1'b1;
        frame.format_flag = descriptor[48];
        frame.user_marks = new[frame.beats()];
        frame.last_marks = new[frame.beats()];
        for (int b = 0; b < frame.beats(); b++) begin
          logic [63:0] marks = file_words[position + b / 32];
          frame.last_marks[b] = marks[2 * (b % 32)];
          frame.user_marks[b] = marks[2 * (b % 32) + 1];
        end
        position += (frame.beats() + 31) / 32;
      end
      result.frames.push_back(frame);
    end
    if (file_words[position - 1] === UNUSED_WORD)
      fatal($sformatf("%s: file ends before its last frame", path));
    if (file_words[position] !== UNUSED_WORD)
      fatal($sformatf("%s: words follow the last frame", path));
  endtask

  // Same pixels and size as the given frame, both passes off, so the output
  // must equal the input
  function automatic frame_vector identity_of(frame_vector source, int width, int height);
    frame_vector frame = new;
    frame.name = $sformatf("identity %0dx%0d", width, height);
    frame.width = width;
    frame.height = height;
    frame.shift1 = (source.shift1 + 5) % 16;
    frame.shift2 = (source.shift2 + 9) % 16;
    frame.enable1 = 1'b0;
    frame.enable2 = 1'b0;
    frame.input_beats = new[frame.beats()];
    foreach (frame.input_beats[b])
      frame.input_beats[b] = b < source.beats() ? source.input_beats[b] : random_beat();
    frame.output_beats = frame.input_beats;
    return frame;
  endfunction

  // Row format

  function automatic bit breaks_format(int width, int beat, bit user, bit last);
    int row_beats = width / 8;
    bit row_end = beat % row_beats == row_beats - 1;
    return last != row_end || (user && beat != 0);
  endfunction

  function automatic bit frame_breaks_format(frame_vector frame);
    for (int b = 0; b < frame.beats(); b++)
      if (breaks_format(frame.width, b, frame.user_marks[b], frame.last_marks[b])) return 1'b1;
    return 1'b0;
  endfunction

  // Same frame with marks of its own, copied or else keeping the row format
  function automatic frame_vector marked_copy(frame_vector source, string name);
    frame_vector frame = new;
    frame.name = name;
    frame.width = source.width;
    frame.height = source.height;
    frame.shift1 = source.shift1;
    frame.shift2 = source.shift2;
    frame.enable1 = source.enable1;
    frame.enable2 = source.enable2;
    frame.input_beats = source.input_beats;
    frame.output_beats = source.output_beats;
    frame.marked = 1'b1;
    frame.user_marks = new[frame.beats()];
    frame.last_marks = new[frame.beats()];
    for (int b = 0; b < frame.beats(); b++) begin
      frame.user_marks[b] = source.marked ? source.user_marks[b] : b == 0;
      frame.last_marks[b] = source.marked ? source.last_marks[b] :
                            b % frame.row_beats() == frame.row_beats() - 1;
    end
    frame.format_flag = frame_breaks_format(frame);
    return frame;
  endfunction

  function automatic frame_vector with_break(frame_vector source, int beat, bit user, bit last,
                                             string name);
    frame_vector frame = marked_copy(source, name);
    frame.user_marks[beat] = user;
    frame.last_marks[beat] = last;
    frame.format_flag = frame_breaks_format(frame);
    return frame;
  endfunction

  // Flips tlast or sets tuser on random beats; a flip may undo an earlier one
  function automatic void random_breaks(frame_vector frame, int count);
    repeat (count) begin
      int beat = random_range(0, frame.beats() - 1);
      int kind = random_range(0, 2);
      if (kind != 1 || beat == 0) frame.last_marks[beat] = !frame.last_marks[beat];
      if (kind != 0 && beat != 0) frame.user_marks[beat] = 1'b1;
    end
    frame.format_flag = frame_breaks_format(frame);
  endfunction

  // Input stream

  class input_job;
    frame_vector frame;
    bit capture;
    bit gate_open;
    int first_beat = -1;
    int gap_percent;
    logic [63:0] data[$];
    bit user[$];
    bit last[$];
    bit broken[$];
  endclass

  input_job source_queue[$];
  input_job source_job;
  int       source_position = 0;
  bit       source_withdraw = 1'b0;
  int       frames_entered = 0;
  longint   input_beats_taken = 0;
  bit       input_must_stay_closed = 1'b0;
  int       blocked_run = 0;
  int       blocked_run_max = 0;
  int       live_frames_max = 0;

  function automatic input_job make_job(frame_vector frame, int gap_percent, int stray_before,
                                        bit scramble_marks, int stray_after);
    input_job job = new;
    job.frame = frame;
    job.gap_percent = gap_percent;
    for (int i = 0; i < stray_before; i++) begin
      job.data.push_back(random_beat());
      job.user.push_back(1'b0);
      job.last.push_back(chance(50));
      job.broken.push_back(1'b0);
    end
    if (frame != null) begin
      job.first_beat = job.data.size();
      for (int b = 0; b < frame.beats(); b++) begin
        bit row_end = (b % frame.row_beats()) == frame.row_beats() - 1;
        bit user = b == 0;
        bit last = row_end;
        if (frame.marked) begin
          user = frame.user_marks[b];
          last = frame.last_marks[b];
        end
        // Marks inside a frame must be ignored: tuser on the second and the
        // last beat, the first row end without tlast, others at random.
        if (scramble_marks && b != 0) begin
          user = chance(10) || b == 1 || b == frame.beats() - 1;
          last = b < frame.row_beats() ? !row_end : chance(40);
        end
        job.data.push_back(frame.input_beats[b]);
        job.user.push_back(user);
        job.last.push_back(last);
        job.broken.push_back(breaks_format(frame.width, b, user, last));
      end
    end
    for (int i = 0; i < stray_after; i++) begin
      job.data.push_back(random_beat());
      job.user.push_back(1'b0);
      job.last.push_back(chance(50));
      job.broken.push_back(1'b0);
    end
    return job;
  endfunction

  function automatic bit source_idle();
    if (source_job != null) return 1'b0;
    return source_queue.size() == 0;
  endfunction

  // Also withdraws a beat that is on offer, so that the next job never starts
  // with a stale beat of the dropped one.
  function automatic void source_flush();
    source_queue.delete();
    source_job = null;
    source_withdraw = 1'b1;
  endfunction

  always @(posedge clk) begin : source
    bit taken;
    taken = s_axis_tvalid && s_axis_tready;

    if (taken) begin
      input_beats_taken++;
      if (input_must_stay_closed)
        error("an input beat was taken although no set has been committed");
      if (source_job != null) begin
        if (source_position == source_job.first_beat) frame_entered(source_job);
        // A captured frame takes whichever set arrived, so its marks are
        // judged once the output tells which one that was.
        if (source_job.capture) begin
          if (source_position >= source_job.first_beat)
            defer_beat(source_position - source_job.first_beat,
                       source_job.user[source_position], source_job.last[source_position]);
        end else if (source_job.broken[source_position]) begin
          format_break_at($realtime);
          -> break_taken;
        end
        source_position++;
        if (source_position >= source_job.data.size()) source_job = null;
      end
    end

    if (s_axis_tvalid && !s_axis_tready) blocked_run++;
    else blocked_run = 0;
    if (long_stall_left > 0 && blocked_run > blocked_run_max) blocked_run_max = blocked_run;

    // Handle tests stand alone in their own if: Verilator 5.046 misjudges a
    // null test joined to a signal with && or ||.
    if (source_job == null) begin
      if (source_queue.size() != 0) begin
        source_job = source_queue.pop_front();
        source_position = 0;
      end
    end

    if (source_withdraw) begin
      source_withdraw = 1'b0;
      s_axis_tvalid <= 1'b0;
    end else if (source_job == null) begin
      s_axis_tvalid <= 1'b0;
    end else if (s_axis_tvalid && !taken) begin
      // hold the offered beat until it is taken
    end else if (source_position == source_job.first_beat && !source_job.gate_open) begin
      s_axis_tvalid <= 1'b0;
    end else if (source_job.gap_percent != 0 && chance(source_job.gap_percent)) begin
      s_axis_tvalid <= 1'b0;
    end else begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= source_job.data[source_position];
      s_axis_tuser  <= source_job.user[source_position];
      s_axis_tlast  <= source_job.last[source_position];
    end
  end

  // Output stream

  frame_vector expected_queue[$];
  int          expected_beat = 0;
  int          frames_done = 0;
  longint      output_beats_total = 0;
  longint      last_output_cycle = 0;
  longint      entry_cycles[$];
  longint      row_start_cycles[$];
  bit          capture_mode = 1'b0;
  logic [63:0] captured_data[$];
  bit          captured_user[$];
  bit          captured_last[$];
  longint      capture_last_cycle = 0;

  int          stall_percent = 0;
  int          stall_max = 1;
  int          stall_left = 0;
  longint      long_stall_at[$];
  int          long_stall_cycles[$];
  int          long_stall_left = 0;

  bit          hold_pending = 1'b0;
  logic [63:0] held_data;
  bit          held_last;
  bit          held_user;
  bit          idle_valid_reported = 1'b0;
  int          edges_since_release = 100;

  function automatic void frame_entered(input_job job);
    frames_entered++;
    entry_cycles.push_back(cycle);
    if (job.frame == null) return;
    if (job.capture) return;
    expected_queue.push_back(job.frame);
    if (expected_queue.size() > live_frames_max) live_frames_max = expected_queue.size();
  endfunction

  function automatic string progress();
    string text;
    text = $sformatf("%0d frames and %0d beats taken, %0d beats out, last at cycle %0d",
                     frames_entered, input_beats_taken, output_beats_total, last_output_cycle);
    if (expected_queue.size() != 0)
      text = {text, $sformatf(", %0d frames expected, waiting for %s beat %0d of %0d",
                              expected_queue.size(), expected_queue[0].name, expected_beat,
                              expected_queue[0].beats())};
    return text;
  endfunction

  function automatic void sink_flush();
    expected_queue.delete();
    expected_beat = 0;
  endfunction

  function automatic void take_output_beat();
    frame_vector frame;
    int row;
    int column;
    bit want_last;

    output_beats_total++;
    last_output_cycle = cycle;
    if (capture_mode) begin
      captured_data.push_back(m_axis_tdata);
      captured_user.push_back(m_axis_tuser);
      captured_last.push_back(m_axis_tlast);
      capture_last_cycle = cycle;
      return;
    end
    if (expected_queue.size() == 0) begin
      error($sformatf("output beat %h with no frame in flight", m_axis_tdata));
      return;
    end

    frame = expected_queue[0];
    row = expected_beat / frame.row_beats();
    column = expected_beat % frame.row_beats();
    want_last = column == frame.row_beats() - 1;
    if (column == 0) row_start_cycles.push_back(cycle);
    if (m_axis_tdata !== frame.output_beats[expected_beat])
      error($sformatf("%s row %0d columns %0d-%0d: got %h, expected %h", frame.name, row,
                      8 * column, 8 * column + 7, m_axis_tdata,
                      frame.output_beats[expected_beat]));
    if (m_axis_tuser !== (expected_beat == 0))
      error($sformatf("%s row %0d beat %0d: m_axis_tuser is %b", frame.name, row, column,
                      m_axis_tuser));
    if (m_axis_tlast !== want_last)
      error($sformatf("%s row %0d beat %0d: m_axis_tlast is %b", frame.name, row, column,
                      m_axis_tlast));

    expected_beat++;
    if (expected_beat == frame.beats()) begin
      void'(expected_queue.pop_front());
      expected_beat = 0;
      frames_done++;
    end
  endfunction

  always @(posedge clk) begin : sink
    if (armed && !finished) begin
      if (!rst_n) begin
        if (m_axis_tvalid !== 1'b0) error("m_axis_tvalid is not low while rst_n is low");
        if (s_axis_tready !== 1'b0) error("s_axis_tready is not low while rst_n is low");
        edges_since_release = 0;
      end else begin
        edges_since_release++;
        if (edges_since_release <= 4 && s_axis_tready !== 1'b0)
          error($sformatf("s_axis_tready is high %0d cycles after rst_n was released",
                          edges_since_release));
        if (hold_pending && m_axis_tvalid !== 1'b1)
          error("m_axis_tvalid fell without a transfer");
        else if (hold_pending && (m_axis_tdata !== held_data || m_axis_tlast !== held_last ||
                                  m_axis_tuser !== held_user))
          error("the output beat changed while m_axis_tready was low");
        if (m_axis_tvalid === 1'b1 && !capture_mode && expected_queue.size() == 0) begin
          if (!idle_valid_reported)
            error("m_axis_tvalid is high with no frame in flight");
          idle_valid_reported = 1'b1;
        end else begin
          idle_valid_reported = 1'b0;
        end
        if (m_axis_tvalid === 1'b1 && m_axis_tready) take_output_beat();
      end
      hold_pending = rst_n && m_axis_tvalid === 1'b1 && !m_axis_tready;
      held_data = m_axis_tdata;
      held_last = m_axis_tlast;
      held_user = m_axis_tuser;
    end

    if (long_stall_left == 0 && long_stall_at.size() != 0 &&
        output_beats_total >= long_stall_at[0]) begin
      void'(long_stall_at.pop_front());
      long_stall_left = long_stall_cycles.pop_front();
    end
    if (long_stall_left > 0) begin
      long_stall_left--;
      m_axis_tready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      m_axis_tready <= 1'b0;
    end else if (stall_percent != 0 && chance(stall_percent)) begin
      stall_left = random_range(1, stall_max) - 1;
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  // FORMAT_ERROR events

  function automatic void format_break_at(realtime t);
    format_model.add_break(t, !presetn);
  endfunction

  always @(negedge presetn) format_model.presetn_fell($realtime, !rst_n);
  always @(posedge presetn) format_model.presetn_rose($realtime);
  always @(rst_n) format_model.rst_n_changed($realtime, !rst_n, !presetn);

  function automatic void defer_beat(int beat, bit user, bit last);
    deferred_time.push_back($realtime);
    deferred_beat.push_back(beat);
    deferred_user.push_back(user);
    deferred_last.push_back(last);
    format_unresolved = 1'b1;
  endfunction

  function automatic void format_resolve(frame_vector frame);
    if (deferred_time.size() != 0 && format_model.last_reset > deferred_time[0])
      error("a reset came while a captured frame was still unjudged");
    foreach (deferred_time[i])
      if (deferred_beat[i] < frame.beats() &&
          breaks_format(frame.width, deferred_beat[i], deferred_user[i], deferred_last[i]))
        format_break_at(deferred_time[i]);
    deferred_time.delete();
    deferred_beat.delete();
    deferred_user.delete();
    deferred_last.delete();
    format_unresolved = 1'b0;
  endfunction

  // APB

  realtime apb_free_time = -1.0;
  logic [63:0] loaded_key = '0;
  bit          loaded_valid = 1'b0;

  // One process drives the bus and callers hand it their access, so that the
  // body is not copied into every call site. Callers are served in the order
  // of their tickets, so that a polling loop cannot starve a commit. The
  // handshake uses events: a wait on a plain variable slows the whole run.
  int          apb_tickets = 0;
  int          apb_serving = 0;
  event        apb_turn;
  event        apb_request;
  event        apb_done;
  bit          apb_requested = 1'b0;
  bit          apb_request_write;
  logic [7:0]  apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_response_data;
  bit          apb_response_error;

  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    int ticket = apb_tickets++;
    while (apb_serving != ticket) @(apb_turn);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    apb_requested = 1'b1;
    -> apb_request;
    @(apb_done);
    rdata = apb_response_data;
    slverr = apb_response_error;
    apb_serving++;
    -> apb_turn;
  endtask

  // A drive from a task right at a clock edge can reach the design at that
  // same edge in this simulator, so the driver drives 1 ns after the edge and
  // samples at the falling edge of the access phase.
  initial forever begin : apb_driver
    realtime sample;
    realtime fall_before;
    if (!apb_requested) @(apb_request);
    if ($realtime != apb_free_time) begin
      @(posedge pclk);
      #1.0;
    end
    sample = $realtime - 1.0;
    fall_before = format_model.presetn_fall;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = apb_request_write;
    apb_paddr   = apb_request_address;
    apb_pwdata  = apb_request_data;
    @(posedge pclk);
    #1.0 apb_penable = 1'b1;
    @(negedge pclk);
    if (apb_pready !== 1'b1)
      error($sformatf("apb_pready is %b at address %h", apb_pready, apb_request_address));
    apb_response_data = apb_prdata;
    apb_response_error = apb_pslverr;
    @(posedge pclk);
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_free_time = $realtime;

    if (apb_request_address == STATUS_ADDR && apb_response_error === 1'b0 &&
        !(format_unresolved && !apb_request_write))
      format_model.access(apb_request_write, sample,
                          apb_request_write ? apb_request_data : apb_response_data,
                          presetn && format_model.presetn_fall == fall_before);
    apb_requested = 1'b0;
    -> apb_done;
  end

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data,
                           input bit want_error, input string label);
    logic [31:0] unused;
    bit slverr;
    apb_access(1'b1, address, data, unused, slverr);
    if (slverr !== want_error)
      error($sformatf("%s: write %h to %h gave apb_pslverr %b", label, data, address, slverr));
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] data,
                          input bit want_error, input string label);
    bit slverr;
    apb_access(1'b0, address, 32'h0, data, slverr);
    if (slverr !== want_error)
      error($sformatf("%s: read of %h gave apb_pslverr %b", label, address, slverr));
  endtask

  task automatic apb_expect(input logic [7:0] address, input logic [31:0] expected,
                            input string label, input bit want_error = 1'b0);
    logic [31:0] data;
    apb_read(address, data, want_error, label);
    if (data !== expected)
      error($sformatf("%s: address %h reads %h, expected %h", label, address, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(STATUS_ADDR, status, 1'b0, "STATUS read");
  endtask

  task automatic wait_not_busy(input string label);
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      read_status(status);
      if (!status[BUSY]) return;
    end
    fatal({label, ": STATUS.BUSY stays high"});
  endtask

  task automatic wait_loaded(input string label);
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      read_status(status);
      if (!status[BUSY] && status[LOADED]) return;
    end
    fatal($sformatf("%s: set not loaded, STATUS %h", label, status));
  endtask

  task automatic commit_set(input frame_vector frame, input string label);
    wait_not_busy(label);
    apb_write(FRAME_ADDR, frame.frame_word(), 1'b0, label);
    apb_write(FILTER_ADDR, frame.filter_word(), 1'b0, label);
    apb_write(CTRL_ADDR, 32'h1, 1'b0, {label, " commit"});
    wait_loaded(label);
    loaded_key = frame.set_key();
    loaded_valid = 1'b1;
  endtask

  // Resets

  task automatic power_on();
    // Assert both resets as real edges after time zero, so that a gate-level
    // netlist starting from random or all-ones state is cleared as well.
    #1.3;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge clk);
    armed = 1'b1;
    repeat (6) @(posedge pclk);
    #5.1 presetn = 1'b1;
    @(posedge clk);
    #(period_ns * 0.4) rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // Both resets together for exactly their minimum length
  task automatic power_on_minimum();
    #1.3;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge clk);
    armed = 1'b1;
    #(1.3 + period_ns * 4.0 - $realtime) rst_n = 1'b1;
    #(81.3 - $realtime) presetn = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // Asserted 0.4 of a cycle after an edge, held exactly the minimum length
  task automatic pulse_rst_n();
    @(posedge clk);
    #(period_ns * 0.4);
    assert_rst_n();
    #(period_ns * 4.0);
    rst_n = 1'b1;
  endtask

  function automatic void assert_rst_n();
    rst_n = 1'b0;
    source_flush();
    sink_flush();
    loaded_valid = 1'b0;
  endfunction

  task automatic pulse_presetn();
    @(posedge pclk);
    #6.1 presetn = 1'b0;
    #80.0 presetn = 1'b1;
  endtask

  // Waits

  task automatic wait_drained(input string label, input int max_cycles);
    int waited = 0;
    while (!source_idle() || expected_queue.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > max_cycles) begin
        error($sformatf("%s: not finished after %0d cycles, %s", label, max_cycles, progress()));
        recover();
        return;
      end
    end
  endtask

  // After a hang, drop the bench's frames and reset the compute domain so that
  // the later checks of the run still say something.
  task automatic recover();
    capture_mode = 1'b0;
    long_stall_at.delete();
    long_stall_cycles.delete();
    long_stall_left = 0;
    pulse_rst_n();
    repeat (20) @(posedge clk);
  endtask

  task automatic wait_entered(input int count, input string label, input int max_cycles);
    int waited = 0;
    while (frames_entered < count) begin
      @(posedge clk);
      waited++;
      if (waited > max_cycles)
        fatal($sformatf("%s: frame %0d not taken at the input after %0d cycles", label, count,
                        max_cycles));
    end
  endtask

  task automatic wait_output_beats(input longint count, input string label);
    int waited = 0;
    while (output_beats_total < count) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) fatal({label, ": output does not start"});
    end
  endtask

  // FORMAT_ERROR checks

  // Returns on the clk edge that takes the break
  task automatic wait_breaks(input int count, input string label);
    int waited = 0;
    while (format_model.seen < count) begin
      @(break_taken or posedge clk);
      waited++;
      if (waited > 40000) fatal($sformatf("%s: break %0d never taken", label, count));
    end
  endtask

  // Until every window is over and the handshake is idle again
  task automatic wait_format_quiet();
    realtime quiet = format_model.quiet_time();
    if (quiet > $realtime) #(quiet - $realtime);
  endtask

  task automatic expect_format_flag(input bit value, input string label);
    logic [31:0] status;
    wait_format_quiet();
    read_status(status);
    if (status[FORMAT_ERROR] !== value)
      error($sformatf("%s: STATUS.FORMAT_ERROR is %b, expected %b", label, status[FORMAT_ERROR],
                      value));
  endtask

  task automatic clear_format_flag(input string label);
    apb_write(STATUS_ADDR, 32'h0000_0008, 1'b0, {label, ", clear of FORMAT_ERROR"});
  endtask

  function automatic void format_counts_reset();
    format_model.reads_due = 0;
    format_model.reads_clear = 0;
    format_model.reads_free = 0;
  endfunction

  function automatic string format_counts();
    return $sformatf("STATUS reads: %0d with the flag due, %0d with it clear, %0d inside a window",
                     format_model.reads_due, format_model.reads_clear, format_model.reads_free);
  endfunction

  // Reads STATUS, with a clear instead in clear_percent of the accesses,
  // until the source is idle and every frame has left. The gap between
  // accesses is 0 or 1 pclk cycle, so both edge parities are sampled.
  task automatic poll_status(input int clear_percent, input string label, input int max_cycles);
    logic [31:0] status;
    longint start = cycle;
    while (!source_idle() || expected_queue.size() != 0) begin
      if (cycle - start > max_cycles) begin
        error($sformatf("%s: not finished after %0d cycles, %s", label, max_cycles, progress()));
        recover();
        return;
      end
      if (chance(clear_percent)) clear_format_flag(label);
      else read_status(status);
      if (chance(50)) #0.5;
    end
  endtask

  // Frames

  // Sends the frames in order. A frame's set is committed after the tuser beat
  // of the frame before it was taken and before its own tuser beat is offered.
  task automatic start_frames(input frame_vector frames[$], input int gap_percent,
                              input bit stray, input bit scramble_marks, input string label,
                              output input_job jobs[$]);
    jobs.delete();
    foreach (frames[k]) begin
      input_job job = make_job(frames[k], gap_percent, stray ? random_range(1, 6) : 0,
                               scramble_marks, 0);
      jobs.push_back(job);
      source_queue.push_back(job);
    end
  endtask

  task automatic open_frames(input frame_vector frames[$], input input_job jobs[$],
                             input string label);
    int entered_base = frames_entered;
    foreach (frames[k]) begin
      if (k > 0) wait_entered(entered_base + k, label, 200000);
      if (!loaded_valid || loaded_key != frames[k].set_key()) commit_set(frames[k], label);
      jobs[k].gate_open = 1'b1;
    end
  endtask

  task automatic run_frames(input frame_vector frames[$], input int gap_percent, input bit stray,
                            input bit scramble_marks, input string label);
    input_job jobs[$];
    start_frames(frames, gap_percent, stray, scramble_marks, label, jobs);
    open_frames(frames, jobs, label);
    wait_drained(label, 400000);
  endtask

  function automatic void sink_always_ready();
    stall_percent = 0;
    stall_left = 0;
  endfunction

  function automatic void sink_short_stalls(int percent, int longest);
    stall_percent = percent;
    stall_max = longest;
  endfunction

  // Set identification: the input is the basic frame followed by stray beats,
  // and the output must be exactly one of the two candidates.

  task automatic identify_set(input frame_vector candidates[2], input string label,
                              output int which);
    int waited = 0;
    which = -1;
    while (captured_data.size() == 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        error({label, ": no output"});
        capture_mode = 1'b0;
        return;
      end
    end
    while (cycle - capture_last_cycle < 600) @(posedge clk);
    capture_mode = 1'b0;

    for (int c = 0; c < 2; c++) begin
      frame_vector frame = candidates[c];
      bit same = captured_data.size() == frame.beats();
      for (int b = 0; same && b < frame.beats(); b++)
        same = captured_data[b] === frame.output_beats[b] &&
               captured_user[b] === (b == 0) &&
               captured_last[b] === ((b % frame.row_beats()) == frame.row_beats() - 1);
      if (same) which = c;
    end
    if (which < 0)
      error($sformatf("%s: output of %0d beats matches neither %s nor %s", label,
                      captured_data.size(), candidates[0].describe(), candidates[1].describe()));
    else
      format_resolve(candidates[which]);
  endtask

  function automatic void capture_begin();
    captured_data.delete();
    captured_user.delete();
    captured_last.delete();
    capture_last_cycle = cycle;
    capture_mode = 1'b1;
  endfunction

  // Runs

  task automatic test_workload();
    case_vectors workload;
    frame_vector frame;
    longint cycles;
    real rate;
    int first_row;
    int rows;

    load_case("workload", workload);
    frame = workload.frames[0];
    watchdog_limit = 40000;
    power_on();
    sink_always_ready();
    row_start_cycles.delete();

    group_begin("workload bit-exact, sink always ready, source always valid");
    run_frames(workload.frames, 0, 1'b0, 1'b0, "workload");
    group_end(frame.describe());

    // Rows leave in pairs, so an even number of whole rows is timed from the
    // first beat of one row to the first beat of the row after the last.
    first_row = frame.height / 4;
    rows = frame.height / 2;
    group_begin("workload throughput measured over whole rows");
    if (row_start_cycles.size() != frame.height)
      fatal($sformatf("%0d row starts seen, expected %0d", row_start_cycles.size(), frame.height));
    cycles = row_start_cycles[first_row + rows] - row_start_cycles[first_row];
    rate = real'(rows * frame.width) / (real'(cycles) * period_ns) * 1000.0;
    group_end($sformatf("rows %0d to %0d, %0d pixels in %0d cycles", first_row,
                        first_row + rows - 1, rows * frame.width, cycles));
    $display("FIGURE mpixels_per_s %0.2f", rate);
    $display("FIGURE cycles %0d", cycle);

    workload_boundaries();
    format_stays_clear("workload");
  endtask

  // Frames of the boundary case back to back, timed from the first beat of row
  // 8 of one frame to that of the next, so that every span holds one frame end.
  task automatic workload_boundaries();
    case_vectors boundary;
    int first_rows[$];
    int rows = 0;
    real worst_rate = 0.0;

    load_case("boundary", boundary);
    foreach (boundary.frames[k]) begin
      first_rows.push_back(rows);
      rows += boundary.frames[k].height;
    end
    watchdog_limit = cycle + 20000;
    foreach (boundary.frames[k]) watchdog_limit += 6 * 8 * boundary.frames[k].beats();
    sink_always_ready();
    row_start_cycles.delete();

    group_begin("workload: back-to-back 256x16 frames bit-exact, sink always ready, source always valid");
    run_frames(boundary.frames, 0, 1'b0, 1'b0, "boundary");
    group_end($sformatf("%0d frames", boundary.frames.size()));

    group_begin("workload: 4.5 cycles a pixel across frame boundaries");
    if (row_start_cycles.size() != rows)
      fatal($sformatf("%0d row starts seen, expected %0d", row_start_cycles.size(), rows));
    for (int k = 0; k + 1 < boundary.frames.size(); k++) begin
      frame_vector frame = boundary.frames[k];
      frame_vector next = boundary.frames[k + 1];
      longint cycles = row_start_cycles[first_rows[k + 1] + 8] - row_start_cycles[first_rows[k] + 8];
      int pixels = frame.width * (frame.height - 8) + next.width * 8;
      real ideal = 4.5 * pixels;
      real rate = real'(pixels) / (real'(cycles) * period_ns) * 1000.0;
      $display("INFO frame boundary %0d to %0d: %0d pixels in %0d cycles, %0.4f cycles a pixel, %0.3f Mpixel/s",
               k, k + 1, pixels, cycles, real'(cycles) / pixels, rate);
      if (real'(cycles) > ideal * 1.0005 || real'(cycles) < ideal * 0.9995)
        error($sformatf("row 8 of frame %0d to row 8 of frame %0d took %0d cycles, expected %0.0f within 0.05%%",
                        k, k + 1, cycles, ideal));
      if (rate < 29.55)
        error($sformatf("%0.3f Mpixel/s from frame %0d to frame %0d, below the 29.55 Mpixel/s goal",
                        rate, k, k + 1));
      if (k == 0 || rate < worst_rate) worst_rate = rate;
    end
    group_end($sformatf("lowest %0.3f Mpixel/s", worst_rate));
  endtask

  task automatic test_case(input string name);
    case_vectors vectors;
    load_case(name, vectors);
    watchdog_limit = 40000;
    foreach (vectors.frames[k]) watchdog_limit += 2 * 12 * vectors.frames[k].beats() * 8;
    power_on();

    group_begin($sformatf("%s bit-exact, random input gaps, sink always ready", name));
    sink_always_ready();
    run_frames(vectors.frames, 25, 1'b0, 1'b0, name);
    group_end($sformatf("%0d frames", vectors.frames.size()));

    group_begin($sformatf("%s bit-exact, random input gaps, short output stalls", name));
    sink_short_stalls(12, 6);
    run_frames(vectors.frames, 25, 1'b0, 1'b0, name);
    group_end($sformatf("%0d frames", vectors.frames.size()));
    format_stays_clear(name);
  endtask

  task automatic test_stalls();
    case_vectors blocks;
    frame_vector frames[$];
    load_case("blocks", blocks);
    repeat (4) frames.push_back(blocks.frames[0]);
    watchdog_limit = 80000;
    power_on();

    group_begin("stalls: four frames bit-exact through long and random output stalls");
    sink_short_stalls(20, 12);
    long_stall_at = '{8, 2 * blocks.frames[0].beats() + 30};
    long_stall_cycles = '{1000, 1000};
    run_frames(frames, 0, 1'b0, 1'b0, "stalls");
    group_end();

    group_begin("stalls: backpressure reaches s_axis_tready in a long stall");
    if (blocked_run_max < 100)
      error($sformatf("the input was held for only %0d cycles in a row during a 1000-cycle output stall",
                      blocked_run_max));
    group_end($sformatf("input held for %0d cycles in a row", blocked_run_max));

    stalls_in_rows(blocks);
    format_stays_clear("stalls");
  endtask

  // Long output stalls that start in the middle of odd rows, where the stream
  // follows pass two closely. Pass two then pauses in the middle of its next
  // block row for longer than the result latency. With the stalls run before,
  // the frames here take the global row number past 256.
  task automatic stalls_in_rows(input case_vectors blocks);
    case_vectors wide;
    case_vectors workload;
    frame_vector frames[$];
    longint first_beat;
    int stall_count = 0;

    load_case("wide", wide);
    load_case("workload", workload);
    repeat (10) frames.push_back(blocks.frames[0]);
    frames.push_back(workload.frames[0]);
    frames.push_back(wide.frames[0]);

    first_beat = output_beats_total;
    long_stall_at.delete();
    long_stall_cycles.delete();
    foreach (frames[k]) begin
      frame_vector frame = frames[k];
      int stalls = frame.height / 8 + (frame.width == 256 ? 1 : 0);
      int spacing = frame.height / stalls;
      for (int i = 0; i < stalls; i++) begin
        int row = spacing * i + 2 * random_range(0, spacing / 2 - 1) + 1;
        int column = random_range(0, frame.row_beats() - 1);
        long_stall_at.push_back(first_beat + row * frame.row_beats() + column);
        long_stall_cycles.push_back(9 * frame.width + 300 + random_range(0, 100));
        watchdog_limit += long_stall_cycles[$];
        stall_count++;
      end
      first_beat += frame.beats();
      watchdog_limit += 6 * 8 * frame.beats();
    end

    group_begin("stalls: long output stalls in the middle of odd rows, past 256 global rows");
    sink_short_stalls(5, 3);
    run_frames(frames, 0, 1'b0, 1'b0, "stalls in rows");
    group_end($sformatf("%0d frames, %0d long stalls", frames.size(), stall_count));
  endtask

  task automatic test_frames();
    case_vectors vectors;
    case_vectors mixed;
    frame_vector reversed[$];
    int pixels = 0;
    load_case("frames", vectors);
    watchdog_limit = 200000;
    power_on();

    group_begin("frames: back-to-back frames, a new set between frames");
    sink_always_ready();
    entry_cycles.delete();
    run_frames(vectors.frames, 0, 1'b0, 1'b0, "frames");
    foreach (vectors.frames[k]) pixels += 8 * vectors.frames[k].beats();
    group_end($sformatf("%0d frames, %0d pixels in %0d cycles from the first tuser to the last beat",
                        vectors.frames.size(), pixels, last_output_cycle - entry_cycles[0]));

    foreach (vectors.frames[k]) reversed.push_front(vectors.frames[k]);
    group_begin("frames: reverse order, long output stall while later frames enter");
    live_frames_max = 0;
    sink_short_stalls(5, 4);
    long_stall_at = '{output_beats_total + 4};
    long_stall_cycles = '{3000};
    run_frames(reversed, 0, 1'b0, 1'b0, "frames reversed");
    if (live_frames_max < 3)
      error($sformatf("the stall brought only %0d frames in flight at once", live_frames_max));
    group_end($sformatf("up to %0d frames in flight", live_frames_max));

    // The first stall holds the last beat of the first frame back, so that
    // frame keeps its descriptor while the next three open.
    load_case("mixed", mixed);
    foreach (mixed.frames[k]) watchdog_limit += 8 * 8 * mixed.frames[k].beats();
    group_begin("frames: a new width in every frame, H 8 and 10, stalled output, four descriptors live");
    live_frames_max = 0;
    sink_short_stalls(5, 4);
    long_stall_at = '{output_beats_total + mixed.frames[0].beats() - 3,
                      output_beats_total + mixed.frames[0].beats() + mixed.frames[1].beats() +
                      mixed.frames[2].beats() + 3 * mixed.frames[3].row_beats() + 8};
    long_stall_cycles = '{4000, 2500};
    watchdog_limit += 6500;
    run_frames(mixed.frames, 0, 1'b0, 1'b0, "mixed");
    if (live_frames_max < 4)
      error($sformatf("the stall brought only %0d frames in flight at once", live_frames_max));
    group_end($sformatf("%0d frames, up to %0d frames in flight", mixed.frames.size(),
                        live_frames_max));

    frame_periods();
    format_stays_clear("frames");
    format_frames();
  endtask

  // Four frames of each size in the case back to back. From the second frame
  // on, the tuser beats at the output must lie exactly 18 cycles a block apart.
  task automatic frame_periods();
    case_vectors back_to_back;
    load_case("back_to_back", back_to_back);
    if (back_to_back.frames.size() % 4 != 0)
      fatal($sformatf("back_to_back: %0d frames, not whole sets of four",
                      back_to_back.frames.size()));
    watchdog_limit = cycle + 20000;
    foreach (back_to_back.frames[k])
      watchdog_limit += 6 * 8 * back_to_back.frames[k].beats() + 1000;
    sink_always_ready();

    for (int first = 0; first < back_to_back.frames.size(); first += 4) begin
      frame_vector frames[$] = back_to_back.frames[first:first + 3];
      frame_vector frame = frames[0];
      longint period = 18 * (frame.width / 2) * (frame.height / 2);
      longint starts[4];
      longint cycles[2];
      real rate;
      string size = $sformatf("%0dx%0d", frame.width, frame.height);
      string measured;

      foreach (frames[k])
        if (frames[k].set_key() != frame.set_key())
          fatal($sformatf("back_to_back: %s does not share the set of %s", frames[k].describe(),
                          frame.describe()));

      group_begin($sformatf("frames: four %s frames back to back, %0d cycles a frame from the second on",
                            size, period));
      row_start_cycles.delete();
      run_frames(frames, 0, 1'b0, 1'b0, {"back to back ", size});
      if (row_start_cycles.size() != 4 * frame.height) begin
        error($sformatf("%s: %0d row starts seen, expected %0d", size, row_start_cycles.size(),
                        4 * frame.height));
        group_end();
        continue;
      end

      foreach (starts[k]) starts[k] = row_start_cycles[k * frame.height];
      for (int k = 0; k < 2; k++) begin
        cycles[k] = starts[k + 2] - starts[k + 1];
        if (cycles[k] != period)
          error($sformatf("%s: frame %0d starts %0d cycles after frame %0d, expected %0d", size,
                          k + 3, cycles[k], k + 2, period));
      end
      rate = real'(2 * frame.width * frame.height) / (real'(starts[3] - starts[1]) * period_ns) *
             1000.0;
      measured = $sformatf("%0d and %0d cycles a frame, %0.3f Mpixel/s at %0.3f ns", cycles[0],
                           cycles[1], rate, period_ns);
      // A failed group prints no end text, so the figures go to the log here
      if (cycles[0] != period || cycles[1] != period) $display("INFO %s: %s", size, measured);
      group_end(measured);
    end
  endtask

  task automatic format_stays_clear(input string run);
    group_begin({run, ": FORMAT_ERROR stays 0 after frames that keep the row format"});
    expect_format_flag(1'b0, run);
    group_end();
  endtask

  // The format case back to back while STATUS is polled, then each frame
  // alone with the flag read once its last window is over
  task automatic format_frames();
    case_vectors format;
    input_job jobs[$];
    logic [31:0] status;
    int flagged = 0;
    load_case("format", format, 1'b1);
    watchdog_limit = cycle + 10000;
    foreach (format.frames[k]) begin
      frame_vector frame = format.frames[k];
      watchdog_limit += 2 * 12 * 8 * frame.beats() + 3000;
      if (frame_breaks_format(frame) != frame.format_flag)
        error($sformatf("%s: the case gives FORMAT_ERROR %b, the bench's rule %b", frame.name,
                        frame.format_flag, frame_breaks_format(frame)));
    end

    group_begin("frames: broken frames of different sizes back to back, bit-exact, STATUS polled with random clears");
    format_counts_reset();
    sink_short_stalls(5, 4);
    start_frames(format.frames, 0, 1'b0, 1'b0, "format", jobs);
    fork
      open_frames(format.frames, jobs, "format");
      poll_status(10, "format back to back", 400000);
    join
    wait_format_quiet();
    read_status(status);
    clear_format_flag("format back to back");
    expect_format_flag(1'b0, "format back to back, after the clear");
    group_end($sformatf("%0d frames, %s", format.frames.size(), format_counts()));

    group_begin("frames: each frame of the format case alone, FORMAT_ERROR as the model gives it");
    sink_always_ready();
    foreach (format.frames[k]) begin
      frame_vector frame = format.frames[k];
      string label = $sformatf("%s alone", frame.describe());
      run_frames('{frame}, 0, 1'b0, 1'b0, label);
      expect_format_flag(frame.format_flag, label);
      if (frame.format_flag) begin
        flagged++;
        clear_format_flag(label);
      end
    end
    group_end($sformatf("%0d frames, %0d of them flagged", format.frames.size(), flagged));
  endtask

  task automatic test_input();
    case_vectors basic;
    case_vectors blocks;
    frame_vector frames[$];
    input_job jobs[$];
    input_job stray;
    load_case("basic", basic);
    load_case("blocks", blocks);
    frames = '{basic.frames[0], blocks.frames[0], basic.frames[0]};
    watchdog_limit = 40000;
    power_on();

    group_begin("input: stray beats between frames, tuser and tlast inside frames ignored");
    sink_short_stalls(10, 5);
    // Stray beats offered before the first commit wait and are then dropped.
    source_queue.push_back(make_job(null, 30, 5, 1'b0, 0));
    start_frames(frames, 30, 1'b1, 1'b1, "input", jobs);
    source_queue.push_back(make_job(null, 30, 0, 1'b0, 9));
    open_frames(frames, jobs, "input");
    wait_drained("input", 100000);
    repeat (300) @(posedge clk);
    group_end($sformatf("%0d frames, %0d beats taken", frames.size(), input_beats_taken));

    group_begin("input: the marks above set FORMAT_ERROR, a write of 1 to bit 3 clears it");
    expect_format_flag(1'b1, "after scrambled marks");
    clear_format_flag("after scrambled marks");
    expect_format_flag(1'b0, "after the clear");
    group_end();

    single_breaks(basic.frames[0]);
    random_format(basic.frames[0]);
  endtask

  // One break at a time with the handshake idle. A read samples the flag
  // right after the second or the third pclk edge after the beat: it must be
  // 0 and 1 there.
  task automatic single_breaks(input frame_vector basic);
    frame_vector narrow = identity_of(basic, 8, 8);
    frame_vector frames[$];
    int exact[2] = '{0, 0};
    frames = '{with_break(basic, 0, 1'b1, 1'b1, "tlast on the first beat"),
               with_break(basic, 4, 1'b0, 1'b1, "tlast in mid-row"),
               with_break(basic, 7, 1'b0, 1'b0, "row end without tlast"),
               with_break(basic, 6, 1'b1, 1'b0, "tuser inside the frame"),
               with_break(basic, 15, 1'b0, 1'b0, "last beat without tlast"),
               with_break(narrow, 0, 1'b1, 1'b0, "W 8, first beat without tlast"),
               with_break(narrow, 3, 1'b0, 1'b0, "W 8, row 3 without tlast"),
               with_break(narrow, 5, 1'b1, 1'b1, "W 8, tuser inside the frame")};
    watchdog_limit = cycle + 2 * frames.size() * 3000 + 4000;

    group_begin("input: one break at a time, FORMAT_ERROR 0 after the second pclk edge and 1 after the third");
    sink_short_stalls(10, 3);
    for (int parity = 0; parity < 2; parity++) begin
      foreach (frames[k]) begin
        frame_vector frame = frames[k];
        string label = $sformatf("%s, %s", frame.name, parity ? "third edge" : "second edge");
        input_job jobs[$];
        logic [31:0] status;
        format_break found;
        int count = format_model.seen;
        clear_format_flag(label);
        wait_format_quiet();
        start_frames('{frame}, 0, 1'b0, 1'b0, label, jobs);
        open_frames('{frame}, jobs, label);
        wait_breaks(count + 1, label);
        found = format_model.breaks[$];
        if (found.set_by != found.earliest) error({label, ": the handshake was not idle"});
        #(found.earliest - PCLK_PERIOD * (parity ? 1.0 : 2.0) + 10.0 - $realtime);
        read_status(status);
        if (status[FORMAT_ERROR] !== parity)
          error($sformatf("%s: FORMAT_ERROR %b after the %s pclk edge after the beat", label,
                          status[FORMAT_ERROR], parity ? "third" : "second"));
        exact[parity]++;
        wait_drained(label, 20000);
        expect_format_flag(1'b1, label);
      end
    end
    clear_format_flag("single breaks");
    run_frames('{narrow}, 0, 1'b0, 1'b0, "W 8, row format kept");
    expect_format_flag(1'b0, "W 8, row format kept");
    group_end($sformatf("%0d kinds, %0d reads after the second edge, %0d after the third",
                        frames.size(), exact[0], exact[1]));
  endtask

  // Random sizes with both passes off, so that the output is the input
  task automatic random_format(input frame_vector basic);
    frame_vector frames[$];
    input_job jobs[$];
    int broken = 0;
    for (int k = 0; k < 16; k++) begin
      frame_vector frame = marked_copy(identity_of(basic, 8 * random_range(1, 32),
                                                   2 * random_range(4, 6)), "");
      frame.name = $sformatf("random %0d, %0dx%0d", k, frame.width, frame.height);
      if (chance(65)) random_breaks(frame, random_range(1, 3));
      broken += frame.format_flag;
      frames.push_back(frame);
    end
    watchdog_limit = cycle + 20000;
    foreach (frames[k]) watchdog_limit += 8 * 8 * frames[k].beats() + 2000;

    group_begin("input: random breaks over random frame sizes with stray beats, STATUS polled with random clears");
    format_counts_reset();
    sink_short_stalls(8, 4);
    start_frames(frames, 20, 1'b1, 1'b0, "random breaks", jobs);
    fork
      open_frames(frames, jobs, "random breaks");
      poll_status(8, "random breaks", 400000);
    join
    wait_format_quiet();
    clear_format_flag("random breaks");
    group_end($sformatf("%0d frames, %0d broken, %s", frames.size(), broken, format_counts()));

    group_begin("input: frames that keep the row format leave FORMAT_ERROR at 0, stray beats with tlast between them");
    frames.delete();
    for (int k = 0; k < 4; k++)
      frames.push_back(identity_of(basic, 8 * random_range(1, 32), 8));
    expect_format_flag(1'b0, "before correct frames");
    start_frames(frames, 20, 1'b1, 1'b0, "correct frames", jobs);
    source_queue.push_back(make_job(null, 20, 0, 1'b0, 12));
    fork
      open_frames(frames, jobs, "correct frames");
      poll_status(0, "correct frames", 100000);
    join
    expect_format_flag(1'b0, "after correct frames");
    group_end($sformatf("%0d frames", frames.size()));
  endtask

  task automatic test_apb();
    case_vectors basic;
    frame_vector frame;
    frame_vector identity;
    input_job job;
    logic [31:0] status;
    logic [31:0] data;
    bit busy_seen;
    logic [7:0] unmapped_reads[] = '{8'h10, 8'h14, 8'h40, 8'h44, 8'h80, 8'h84, 8'hC8, 8'hFC,
                                     8'h01, 8'h06};
    logic [7:0] unmapped_writes[] = '{8'h10, 8'h40, 8'h44, 8'h48, 8'h84, 8'h05};
    int illegal_widths[] = '{0, 4, 12, 255, 257, 264, 511, 8, 8, 8, 8, 8, 8, 8, 0};
    int illegal_heights[] = '{8, 8, 8, 8, 8, 8, 8, 0, 6, 7, 9, 4095, 4097, 4098, 8191};
    int corner_widths[] = '{8, 256, 8, 256};
    int corner_heights[] = '{8, 8, 4096, 4096};

    load_case("basic", basic);
    frame = basic.frames[0];
    identity = identity_of(frame, frame.width, frame.height);
    watchdog_limit = 60000;
    power_on_minimum();
    sink_always_ready();

    // A source that offers a frame from the first cycle, before any commit
    input_must_stay_closed = 1'b1;
    job = make_job(frame, 0, 0, 1'b0, 0);
    job.gate_open = 1'b1;
    source_queue.push_back(job);

    group_begin("apb: reset values");
    apb_expect(CTRL_ADDR, 32'h0, "CTRL after reset");
    apb_expect(FRAME_ADDR, FRAME_RESET, "FRAME after reset");
    apb_expect(FILTER_ADDR, FILTER_RESET, "FILTER after reset");
    apb_expect(STATUS_ADDR, 32'h0, "STATUS after reset");
    group_end();

    group_begin("apb: unmapped addresses give apb_pslverr and read 0");
    foreach (unmapped_reads[i])
      apb_expect(unmapped_reads[i], 32'h0, $sformatf("read of unmapped %h", unmapped_reads[i]),
                 1'b1);
    foreach (unmapped_writes[i])
      apb_write(unmapped_writes[i], 32'hFFFF_FFFF, 1'b1,
                $sformatf("write to unmapped %h", unmapped_writes[i]));
    apb_expect(FRAME_ADDR, FRAME_RESET, "FRAME after unmapped writes");
    apb_expect(FILTER_ADDR, FILTER_RESET, "FILTER after unmapped writes");
    apb_expect(STATUS_ADDR, 32'h0, "STATUS after unmapped writes");
    group_end();

    group_begin("apb: read back and reserved bits");
    apb_write(FRAME_ADDR, 32'hFFFF_FFFF, 1'b0, "FRAME all ones");
    apb_expect(FRAME_ADDR, FRAME_MASK, "FRAME all ones");
    apb_write(FRAME_ADDR, 32'h0ABC_0123, 1'b0, "FRAME pattern");
    apb_expect(FRAME_ADDR, 32'h0ABC_0123, "FRAME pattern");
    apb_write(FRAME_ADDR, 32'hE543_FE5C, 1'b0, "FRAME inverse pattern");
    apb_expect(FRAME_ADDR, 32'hE543_FE5C & FRAME_MASK, "FRAME inverse pattern");
    apb_write(FILTER_ADDR, 32'hFFFF_FFFF, 1'b0, "FILTER all ones");
    apb_expect(FILTER_ADDR, FILTER_MASK, "FILTER all ones");
    apb_write(FILTER_ADDR, 32'h0000_02A5, 1'b0, "FILTER pattern");
    apb_expect(FILTER_ADDR, 32'h0000_02A5, "FILTER pattern");
    apb_write(FILTER_ADDR, 32'hFFFF_FD5A, 1'b0, "FILTER inverse pattern");
    apb_expect(FILTER_ADDR, 32'h0000_015A, "FILTER inverse pattern");
    apb_write(FRAME_ADDR, 32'h0, 1'b0, "FRAME zero");
    apb_expect(FRAME_ADDR, 32'h0, "FRAME zero");
    apb_write(CTRL_ADDR, 32'hFFFF_FFFE, 1'b0, "CTRL with COMMIT 0");
    apb_expect(CTRL_ADDR, 32'h0, "CTRL reads 0");
    apb_write(STATUS_ADDR, 32'hFFFF_FFF7, 1'b1, "write to STATUS with bit 3 at 0");
    apb_write(STATUS_ADDR, 32'hFFFF_FFFF, 1'b0, "write to STATUS with bit 3 at 1");
    apb_expect(STATUS_ADDR, 32'h0, "STATUS after writes");
    group_end();

    group_begin("apb: illegal WIDTH or HEIGHT commit gives apb_pslverr and has no effect");
    apb_write(FILTER_ADDR, frame.filter_word(), 1'b0, "FILTER");
    foreach (illegal_widths[i]) begin
      logic [31:0] word = {3'b0, 13'(illegal_heights[i]), 7'b0, 9'(illegal_widths[i])};
      string label = $sformatf("commit of %0dx%0d", illegal_widths[i], illegal_heights[i]);
      apb_write(FRAME_ADDR, word, 1'b0, label);
      apb_write(CTRL_ADDR, 32'h1, 1'b1, label);
      apb_expect(STATUS_ADDR, 32'h0, label);
      apb_expect(FRAME_ADDR, word, label);
    end
    group_end();

    group_begin("apb: s_axis_tready stays low until the first commit");
    if (input_beats_taken != 0) error("input beats were taken before the first commit");
    group_end($sformatf("%0d cycles with a frame offered", cycle));

    group_begin("apb: first commit, BUSY then COMMITTED and LOADED, frame bit-exact");
    apb_write(FRAME_ADDR, frame.frame_word(), 1'b0, "first commit");
    apb_write(FILTER_ADDR, frame.filter_word(), 1'b0, "first commit");
    input_must_stay_closed = 1'b0;
    apb_write(CTRL_ADDR, 32'h1, 1'b0, "first commit");
    read_status(status);
    if (status[BUSY] !== 1'b1 || status[COMMITTED] !== 1'b1)
      error($sformatf("STATUS right after the first commit is %h", status));
    wait_loaded("first commit");
    apb_expect(STATUS_ADDR, 32'h6, "STATUS after the first transfer");
    apb_expect(CTRL_ADDR, 32'h0, "CTRL after a commit");
    loaded_key = frame.set_key();
    loaded_valid = 1'b1;
    wait_drained("first frame", 20000);
    group_end();

    group_begin("apb: legal corner sizes commit without error");
    foreach (corner_widths[i]) begin
      logic [31:0] word = {3'b0, 13'(corner_heights[i]), 7'b0, 9'(corner_widths[i])};
      string label = $sformatf("commit of %0dx%0d", corner_widths[i], corner_heights[i]);
      wait_not_busy(label);
      apb_write(FRAME_ADDR, word, 1'b0, label);
      apb_write(CTRL_ADDR, 32'h1, 1'b0, label);
      wait_loaded(label);
    end
    loaded_valid = 1'b0;
    group_end();

    group_begin("apb: illegal commit after a legal one leaves the loaded set");
    commit_set(frame, "basic set");
    apb_write(FRAME_ADDR, 32'h0008_0108, 1'b0, "illegal commit");
    apb_write(CTRL_ADDR, 32'h1, 1'b1, "illegal commit");
    apb_write(FRAME_ADDR, 32'h1001_0010, 1'b0, "illegal commit");
    apb_write(CTRL_ADDR, 32'h1, 1'b1, "illegal commit");
    apb_expect(STATUS_ADDR, 32'h6, "STATUS after illegal commits");
    run_frames('{frame}, 0, 1'b0, 1'b0, "frame after illegal commits");
    group_end();

    group_begin("apb: a commit while BUSY gives apb_pslverr and the first set applies");
    wait_not_busy("commit while busy");
    apb_write(FRAME_ADDR, identity.frame_word(), 1'b0, "commit while busy");
    apb_write(FILTER_ADDR, identity.filter_word(), 1'b0, "commit while busy");
    apb_write(CTRL_ADDR, 32'h1, 1'b0, "first commit");
    apb_write(FILTER_ADDR, frame.filter_word(), 1'b0, "second set");
    apb_write(CTRL_ADDR, 32'h1, 1'b1, "second commit while busy");
    wait_loaded("commit while busy");
    apb_expect(FILTER_ADDR, frame.filter_word(), "FILTER reads the second set");
    loaded_key = identity.set_key();
    loaded_valid = 1'b1;
    run_frames('{identity}, 0, 1'b0, 1'b0, "frame after commit while busy");
    group_end("both passes off, output equals input");

    group_begin("apb: a commit during the copy after rst_n gives apb_pslverr");
    commit_set(frame, "basic set");
    apb_write(FILTER_ADDR, identity.filter_word(), 1'b0, "staged, not committed");
    pulse_rst_n();
    busy_seen = 1'b0;
    for (int i = 0; i < 100 && !busy_seen; i++) begin
      read_status(status);
      busy_seen = status[BUSY];
    end
    if (!busy_seen) error("STATUS.BUSY never seen during the copy after rst_n");
    else apb_write(CTRL_ADDR, 32'h1, 1'b1, "commit during the copy");
    wait_loaded("copy after rst_n");
    apb_expect(STATUS_ADDR, 32'h6, "STATUS after the copy");
    loaded_key = frame.set_key();
    loaded_valid = 1'b1;
    run_frames('{frame}, 0, 1'b0, 1'b0, "frame after the copy");
    group_end();

    group_begin("apb: presetn alone resets the registers and keeps the set");
    pulse_presetn();
    apb_expect(FRAME_ADDR, FRAME_RESET, "FRAME after presetn");
    apb_expect(FILTER_ADDR, FILTER_RESET, "FILTER after presetn");
    apb_expect(CTRL_ADDR, 32'h0, "CTRL after presetn");
    begin
      for (int i = 0; i < 4; i++) begin
        read_status(status);
        if (status[LOADED]) break;
      end
      if (status !== 32'h4) error($sformatf("STATUS after presetn is %h, expected 4", status));
    end
    run_frames('{frame}, 0, 1'b0, 1'b0, "frame after presetn");
    group_end();

    status_writes(frame);
    clear_sweep(frame);
  endtask

  task automatic status_writes(input frame_vector frame);
    logic [31:0] refused[] = '{32'h0, 32'hFFFF_FFF7, 32'h7, 32'h1, 32'h4, 32'hF0};
    logic [31:0] status;
    logic [31:0] frame_word;
    logic [31:0] filter_word;

    group_begin("apb: with FORMAT_ERROR set, a STATUS write with bit 3 at 0 gives apb_pslverr and has no effect");
    run_frames('{with_break(frame, 0, 1'b1, 1'b1, "tlast on the first beat")}, 0, 1'b0, 1'b0,
               "broken frame");
    expect_format_flag(1'b1, "after a broken frame");
    read_status(status);
    apb_read(FRAME_ADDR, frame_word, 1'b0, "FRAME before STATUS writes");
    apb_read(FILTER_ADDR, filter_word, 1'b0, "FILTER before STATUS writes");
    foreach (refused[i])
      apb_write(STATUS_ADDR, refused[i], 1'b1, $sformatf("write of %h to STATUS", refused[i]));
    apb_expect(STATUS_ADDR, status, "STATUS after writes with bit 3 at 0");
    apb_write(STATUS_ADDR, 32'hFFFF_FFFF, 1'b0, "write of all ones to STATUS");
    apb_expect(STATUS_ADDR, status & ~32'h8, "STATUS after a write of all ones");
    apb_write(STATUS_ADDR, 32'h0000_0008, 1'b0, "write of 1 to FORMAT_ERROR while it is 0");
    apb_expect(STATUS_ADDR, status & ~32'h8, "STATUS after a second clear");
    apb_expect(FRAME_ADDR, frame_word, "FRAME after STATUS writes");
    apb_expect(FILTER_ADDR, filter_word, "FILTER after STATUS writes");
    apb_expect(CTRL_ADDR, 32'h0, "CTRL after STATUS writes");
    group_end($sformatf("STATUS %h with the flag set", status));
  endtask

  // A clear whose access phase ends from before the beat of a new break to
  // past its window. The flag is set beforehand, so the clear has work to do.
  task automatic clear_sweep(input frame_vector frame);
    frame_vector victim = with_break(frame, 0, 1'b1, 1'b1, "tlast on the first beat");
    string outcomes[2] = '{"", ""};
    int kept = 0;
    int steps = 0;
    input_job job;
    realtime clear_end;
    watchdog_limit = cycle + 2 * 16 * 3000 + 4000;

    group_begin("apb: a write of 1 to FORMAT_ERROR in each pclk cycle around its setting by a new break");
    format_counts_reset();
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = -3; offset <= 12; offset++) begin
        string label = $sformatf("clear %0d pclk cycles after the gate, clk phase %0d", offset,
                                 phase);
        logic [31:0] status;
        realtime beat;
        int count;

        read_status(status);
        if (status[FORMAT_ERROR] !== 1'b1)
          run_frames('{victim}, 0, 1'b0, 1'b0, {label, ", setting the flag first"});
        wait_format_quiet();
        count = format_model.seen;
        job = make_job(victim, 0, 0, 1'b0, 0);
        source_queue.push_back(job);
        while (s_axis_tready !== 1'b1) @(posedge clk);
        @(posedge pclk);
        fork
          begin
            repeat (3) @(posedge pclk);
            #(0.1 + 9.7 * phase);
            job.gate_open = 1'b1;
          end
          begin
            repeat (3 + offset) @(posedge pclk);
            clear_format_flag(label);
            clear_end = $realtime - 1.0;
          end
        join
        wait_breaks(count + 1, label);
        beat = format_model.last_beat;
        poll_status(0, label, 20000);
        wait_format_quiet();
        read_status(status);
        outcomes[phase] = {outcomes[phase], $sformatf(" %0.0f:%b", clear_end - beat,
                                                      status[FORMAT_ERROR])};
        kept += status[FORMAT_ERROR];
        steps++;
      end
    end
    $display("INFO clear access end after the beat in ns, then the flag after the window:%s",
             outcomes[0]);
    $display("INFO same a half pclk cycle later:%s", outcomes[1]);
    group_end($sformatf("%0d steps, flag kept in %0d, %s", steps, kept, format_counts()));
  endtask

  task automatic test_resets();
    case_vectors basic;
    case_vectors blocks;
    frame_vector candidates[2];
    frame_vector block_frame;
    input_job jobs[$];
    input_job job;
    logic [31:0] status;
    longint taken_before;
    int current;
    int which;
    int outcome_count[2][2];
    int transfer_pclk;
    int steps;

    load_case("basic", basic);
    load_case("blocks", blocks);
    block_frame = blocks.frames[0];
    candidates[1] = basic.frames[0];
    candidates[0] = identity_of(candidates[1], 8, 10);
    begin
      bit filtered = 1'b0;
      foreach (candidates[1].output_beats[b])
        filtered |= candidates[1].output_beats[b] !== candidates[1].input_beats[b];
      if (!filtered) fatal("the basic case leaves its input unchanged and cannot tell two sets apart");
    end
    watchdog_limit = 300000;
    power_on();
    sink_always_ready();

    group_begin("resets: first frame after power-on reset");
    run_frames('{block_frame}, 10, 1'b0, 1'b0, "first frame");
    group_end();

    group_begin("resets: rst_n alone in mid-traffic");
    start_frames('{block_frame, block_frame}, 0, 1'b0, 1'b0, "rst_n alone", jobs);
    foreach (jobs[k]) jobs[k].gate_open = 1'b1;
    wait_output_beats(output_beats_total + 20, "rst_n alone");
    @(posedge clk);
    #(period_ns * 0.4);
    assert_rst_n();
    // The fresh frame is offered during the reset, so it is there in the first
    // cycle after the release.
    job = make_job(block_frame, 0, 0, 1'b0, 0);
    job.gate_open = 1'b1;
    source_queue.push_back(job);
    #(period_ns * 4.0) rst_n = 1'b1;
    loaded_key = block_frame.set_key();
    loaded_valid = 1'b1;
    wait_drained("rst_n alone", 20000);
    repeat (200) @(posedge clk);
    apb_expect(FRAME_ADDR, block_frame.frame_word(), "FRAME after rst_n");
    apb_expect(FILTER_ADDR, block_frame.filter_word(), "FILTER after rst_n");
    apb_expect(STATUS_ADDR, 32'h6, "STATUS after rst_n");
    group_end("frames in flight dropped, fresh frame bit-exact");

    group_begin("resets: presetn alone in mid-traffic");
    start_frames('{block_frame, block_frame}, 0, 1'b0, 1'b0, "presetn alone", jobs);
    foreach (jobs[k]) jobs[k].gate_open = 1'b1;
    wait_output_beats(output_beats_total + 20, "presetn alone");
    pulse_presetn();
    apb_expect(FRAME_ADDR, FRAME_RESET, "FRAME read in the first cycle after presetn");
    apb_expect(FILTER_ADDR, FILTER_RESET, "FILTER after presetn");
    for (int i = 0; i < 4; i++) begin
      read_status(status);
      if (status[LOADED]) break;
    end
    if (status !== 32'h4) error($sformatf("STATUS after presetn is %h, expected 4", status));
    wait_drained("presetn alone", 20000);
    run_frames('{block_frame}, 0, 1'b0, 1'b0, "frame with the kept set");
    pulse_presetn();
    apb_write(FILTER_ADDR, 32'h0000_02A5, 1'b0, "write in the first cycle after presetn");
    apb_expect(FILTER_ADDR, 32'h0000_02A5, "write in the first cycle after presetn");
    apb_expect(FRAME_ADDR, FRAME_RESET, "FRAME after presetn");
    group_end("frames go on, registers reset, set kept");

    group_begin("resets: rst_n alone with nothing committed since presetn");
    @(posedge clk);
    #(period_ns * 0.4);
    assert_rst_n();
    job = make_job(block_frame, 0, 0, 1'b0, 0);
    job.gate_open = 1'b1;
    source_queue.push_back(job);
    #(period_ns * 4.0) rst_n = 1'b1;
    taken_before = input_beats_taken;
    repeat (1500) @(posedge clk);
    apb_expect(STATUS_ADDR, 32'h0, "STATUS while no set is committed");
    if (input_beats_taken != taken_before) error("the input opened with no set committed");
    commit_set(block_frame, "commit after rst_n");
    wait_drained("frame after the late commit", 20000);
    group_end("input closed until the commit, then bit-exact");

    group_begin("resets: both resets together in mid-traffic");
    start_frames('{block_frame, block_frame}, 0, 1'b0, 1'b0, "both resets", jobs);
    foreach (jobs[k]) jobs[k].gate_open = 1'b1;
    wait_output_beats(output_beats_total + 20, "both resets");
    @(posedge clk);
    #(period_ns * 0.4);
    presetn = 1'b0;
    assert_rst_n();
    job = make_job(block_frame, 0, 0, 1'b0, 0);
    job.gate_open = 1'b1;
    source_queue.push_back(job);
    taken_before = input_beats_taken;
    #(period_ns * 4.0) rst_n = 1'b1;
    #(80.0 - period_ns * 4.0) presetn = 1'b1;
    apb_write(FRAME_ADDR, block_frame.frame_word(), 1'b0, "write in the first cycle after both resets");
    apb_expect(FRAME_ADDR, block_frame.frame_word(), "FRAME after both resets");
    apb_expect(FILTER_ADDR, FILTER_RESET, "FILTER after both resets");
    repeat (500) @(posedge clk);
    apb_expect(STATUS_ADDR, 32'h0, "STATUS after both resets");
    if (input_beats_taken != taken_before) error("the input opened after both resets with no commit");
    apb_write(FILTER_ADDR, block_frame.filter_word(), 1'b0, "set after both resets");
    apb_write(CTRL_ADDR, 32'h1, 1'b0, "commit after both resets");
    wait_loaded("commit after both resets");
    loaded_key = block_frame.set_key();
    loaded_valid = 1'b1;
    wait_drained("frame after both resets", 20000);
    group_end("frames dropped, registers reset, input closed until the commit");

    // Length of one transfer, from the commit to BUSY falling
    commit_set(candidates[1], "set B");
    current = 1;
    wait_not_busy("transfer length");
    apb_write(FRAME_ADDR, candidates[0].frame_word(), 1'b0, "transfer length");
    apb_write(FILTER_ADDR, candidates[0].filter_word(), 1'b0, "transfer length");
    apb_write(CTRL_ADDR, 32'h1, 1'b0, "transfer length");
    transfer_pclk = 0;
    do begin
      read_status(status);
      transfer_pclk += 2;
    end while (status[BUSY] && transfer_pclk < 400);
    current = 0;
    loaded_key = candidates[0].set_key();
    loaded_valid = 1'b1;

    group_begin("resets: rst_n in each clk cycle of a transfer, old or new set");
    outcome_count = '{'{0, 0}, '{0, 0}};
    steps = int'($ceil(transfer_pclk * 20.0 / period_ns)) + 3;
    for (int step = 0; step <= steps; step++) begin
      int wanted = 1 - current;
      string label = $sformatf("rst_n %0d cycles after the commit", step);
      wait_not_busy(label);
      apb_write(FRAME_ADDR, candidates[wanted].frame_word(), 1'b0, label);
      apb_write(FILTER_ADDR, candidates[wanted].filter_word(), 1'b0, label);
      apb_write(CTRL_ADDR, 32'h1, 1'b0, label);
      repeat (step) @(posedge clk);
      #(period_ns * 0.4);
      assert_rst_n();
      capture_begin();
      job = make_job(candidates[1], 0, 0, 1'b0, 8);
      job.capture = 1'b1;
      job.gate_open = 1'b1;
      source_queue.push_back(job);
      #(period_ns * 4.0) rst_n = 1'b1;
      identify_set(candidates, label, which);
      if (which < 0) break;
      outcome_count[0][which == wanted]++;
      current = which;
    end
    group_end($sformatf("%0d steps over a transfer of about %0d pclk cycles, old set %0d, new set %0d",
                        steps + 1, transfer_pclk, outcome_count[0][0], outcome_count[0][1]));

    group_begin("resets: presetn in each pclk cycle of a transfer, old or new set");
    steps = transfer_pclk + 2;
    for (int step = 0; step <= steps; step++) begin
      int wanted = 1 - current;
      string label = $sformatf("presetn %0d pclk cycles after the commit", step);
      wait_not_busy(label);
      apb_write(FRAME_ADDR, candidates[wanted].frame_word(), 1'b0, label);
      apb_write(FILTER_ADDR, candidates[wanted].filter_word(), 1'b0, label);
      apb_write(CTRL_ADDR, 32'h1, 1'b0, label);
      repeat (step) @(posedge pclk);
      #6.1 presetn = 1'b0;
      #80.0 presetn = 1'b1;
      apb_expect(FRAME_ADDR, FRAME_RESET, {label, ", FRAME read in the first cycle"});
      capture_begin();
      job = make_job(candidates[1], 0, 0, 1'b0, 8);
      job.capture = 1'b1;
      job.gate_open = 1'b1;
      source_queue.push_back(job);
      identify_set(candidates, label, which);
      if (which < 0) break;
      outcome_count[1][which == wanted]++;
      current = which;
    end
    group_end($sformatf("%0d steps, old set %0d, new set %0d", steps + 1, outcome_count[1][0],
                        outcome_count[1][1]));

    resets_in_blocks(block_frame, basic.frames[0]);
    format_resets(basic.frames[0]);
  endtask

  task automatic format_resets(input frame_vector frame);
    frame_vector victim = with_break(frame, 0, 1'b1, 1'b1, "tlast on the first beat");
    frame_vector second = with_break(victim, 3, 1'b0, 1'b0, "breaks on beats 0 and 3");
    frame_vector fresh = with_break(frame, 9, 1'b0, 1'b0, "row 4 without tlast");
    input_job jobs[$];
    input_job job;
    logic [31:0] status;
    int first_reads[2];
    int outcomes[2];
    int count;
    string cleared;
    int gate_cycles;
    realtime start;
    realtime fall;

    watchdog_limit = cycle + 200000;
    sink_always_ready();
    commit_set(frame, "format resets");

    group_begin("resets: each reset alone in mid-traffic with broken frames");
    count = format_model.seen;
    start_frames('{second, second, second}, 0, 1'b0, 1'b0, "rst_n among broken frames", jobs);
    foreach (jobs[k]) jobs[k].gate_open = 1'b1;
    wait_breaks(count + 2, "rst_n among broken frames");
    wait_output_beats(output_beats_total + 20, "rst_n among broken frames");
    @(posedge clk);
    #(period_ns * 0.4);
    assert_rst_n();
    job = make_job(fresh, 0, 0, 1'b0, 0);
    job.gate_open = 1'b1;
    source_queue.push_back(job);
    #(period_ns * 4.0) rst_n = 1'b1;
    read_status(status);
    if (status[FORMAT_ERROR] !== 1'b1) error("FORMAT_ERROR cleared by rst_n alone");
    loaded_key = frame.set_key();
    loaded_valid = 1'b1;
    wait_drained("fresh frame after rst_n", 20000);
    expect_format_flag(1'b1, "after rst_n among broken frames");
    // Every break is reported before presetn, so none may set the flag after it
    count = format_model.seen;
    start_frames('{second, second}, 0, 1'b0, 1'b0, "presetn among broken frames", jobs);
    foreach (jobs[k]) jobs[k].gate_open = 1'b1;
    wait_breaks(count + 4, "presetn among broken frames");
    wait_output_beats(output_beats_total + 20, "presetn among broken frames");
    wait_format_quiet();
    pulse_presetn();
    apb_expect(STATUS_ADDR, 32'h0, "STATUS read in the first cycle after presetn");
    wait_drained("presetn among broken frames", 20000);
    expect_format_flag(1'b0, "frames go on after presetn");
    run_frames('{fresh}, 0, 1'b0, 1'b0, "broken frame with the kept set");
    expect_format_flag(1'b1, "broken frame after presetn");
    group_end("rst_n keeps the flag, presetn clears it, frames bit-exact");

    // rst_n from the beat of a break to past the handshake of a second one,
    // which waits in the pending flop; a fresh break must then be reported
    group_begin("resets: rst_n alone in each clk cycle after a break, then a fresh broken frame");
    first_reads = '{0, 0};
    format_counts_reset();
    commit_set(frame, "rst_n after a break");
    for (int step = 0; step < 48; step++) begin
      string label = $sformatf("rst_n %0d cycles after a break", step);
      clear_format_flag(label);
      wait_format_quiet();
      count = format_model.seen;
      job = make_job(second, 0, 0, 1'b0, 0);
      job.gate_open = 1'b1;
      source_queue.push_back(job);
      wait_breaks(count + 1, label);
      repeat (step) @(posedge clk);
      #(period_ns * 0.4);
      assert_rst_n();
      job = make_job(fresh, 0, 0, 1'b0, 0);
      job.gate_open = 1'b1;
      source_queue.push_back(job);
      #(period_ns * 4.0) rst_n = 1'b1;
      read_status(status);
      first_reads[status[FORMAT_ERROR]]++;
      loaded_key = frame.set_key();
      loaded_valid = 1'b1;
      poll_status(0, label, 20000);
      expect_format_flag(1'b1, {label, ", fresh break"});
    end
    group_end($sformatf("48 steps, flag %0d times 0 and %0d times 1 in the first cycle after rst_n, %s",
                        first_reads[0], first_reads[1], format_counts()));

    group_begin("resets: presetn alone with a break on each clk edge from 30 before it falls to 14 after");
    outcomes = '{0, 0};
    cleared = "";
    format_counts_reset();
    for (int edge_number = -30; edge_number <= 14; edge_number++) begin
      string label = $sformatf("break on clk edge %0d after presetn falls", edge_number);
      gate_cycles = edge_number > 2 ? edge_number - 2 : 0;
      clear_format_flag(label);
      wait_format_quiet();
      count = format_model.seen;
      job = make_job(victim, 0, 0, 1'b0, 0);
      source_queue.push_back(job);
      while (s_axis_tready !== 1'b1) @(posedge clk);
      @(posedge clk);
      #0.1;
      // The beat is on offer one edge after the gate opens and taken on the next
      start = $realtime;
      fall = start - 0.1 + (gate_cycles + 2) * period_ns - (edge_number - 0.6) * period_ns;
      fork
        begin
          #(gate_cycles * period_ns);
          job.gate_open = 1'b1;
        end
        begin
          #(fall - start);
          presetn = 1'b0;
          #80.0 presetn = 1'b1;
        end
      join
      apb_expect(STATUS_ADDR, 32'h0, {label, ", STATUS read in the first cycle after presetn"});
      wait_breaks(count + 1, label);
      if ($floor((format_model.last_beat - fall) / period_ns) + 1 != edge_number)
        $display("INFO %s: taken %0.3f ns after presetn fell", label,
                 format_model.last_beat - fall);
      poll_status(0, label, 20000);
      wait_format_quiet();
      read_status(status);
      outcomes[status[FORMAT_ERROR]]++;
      if (!status[FORMAT_ERROR]) cleared = {cleared, $sformatf(" %0d", edge_number)};
    end
    $display("INFO presetn: FORMAT_ERROR 0 afterwards for breaks on clk edges%s", cleared);
    group_end($sformatf("45 steps, flag 1 afterwards in %0d, 0 in %0d, %s", outcomes[1],
                        outcomes[0], format_counts()));

    group_begin("resets: both resets together at their minimum length at random points after breaks");
    format_counts_reset();
    for (int trial = 0; trial < 4; trial++) begin
      string label = $sformatf("both resets, trial %0d", trial);
      realtime gap = 0.1 + real'(random_range(0, 70)) / 10.0;
      commit_set(frame, label);
      count = format_model.seen;
      start_frames('{second, victim}, 0, 1'b0, 1'b0, label, jobs);
      foreach (jobs[k]) jobs[k].gate_open = 1'b1;
      wait_breaks(count + 1 + random_range(0, 2), label);
      repeat (random_range(0, 30)) @(posedge clk);
      #gap;
      presetn = 1'b0;
      assert_rst_n();
      #(period_ns * 4.0) rst_n = 1'b1;
      #(80.0 - period_ns * 4.0) presetn = 1'b1;
      apb_expect(STATUS_ADDR, 32'h0, {label, ", STATUS read in the first cycle after both"});
      repeat (300) @(posedge clk);
      apb_expect(STATUS_ADDR, 32'h0, {label, ", STATUS later"});
      expect_format_flag(1'b0, label);
      commit_set(frame, label);
      run_frames('{fresh}, 0, 1'b0, 1'b0, {label, ", broken frame after the commit"});
      expect_format_flag(1'b1, {label, ", broken frame after the commit"});
      clear_format_flag(label);
    end
    group_end($sformatf("4 trials, %s", format_counts()));
  endtask

  // rst_n in each cycle of one period while both passes have blocks in the
  // tiles, each time followed by a frame with one pass off, both off or both
  // on. Then the same frames alone after a long idle.
  task automatic resets_in_blocks(input frame_vector victim, input frame_vector basic_frame);
    case_vectors pass2_off;
    frame_vector fresh[$];
    input_job jobs[$];
    input_job job;
    int entered;

    load_case("pass2_off", pass2_off);
    fresh = '{pass2_off.frames[0], pass2_off.frames[1],
              identity_of(basic_frame, basic_frame.width, basic_frame.height), basic_frame};
    watchdog_limit = cycle + 18 * 8000 + 4 * 6000;
    loaded_valid = 1'b0;

    group_begin("resets: rst_n in each cycle of a period with blocks in flight, then a fresh frame");
    for (int step = 0; step < 18; step++) begin
      frame_vector frame = fresh[step % fresh.size()];
      string label = $sformatf("rst_n %0d cycles after output beat 2, then %s", step,
                               frame.describe());
      entered = frames_entered;
      start_frames('{victim}, 0, 1'b0, 1'b0, label, jobs);
      open_frames('{victim}, jobs, label);
      wait_entered(entered + 1, label, 20000);
      commit_set(frame, label);
      wait_output_beats(output_beats_total + 2, label);
      repeat (step) @(posedge clk);
      #(period_ns * 0.4);
      assert_rst_n();
      job = make_job(frame, 0, 0, 1'b0, 0);
      job.gate_open = 1'b1;
      source_queue.push_back(job);
      #(period_ns * 4.0) rst_n = 1'b1;
      loaded_key = frame.set_key();
      loaded_valid = 1'b1;
      wait_drained(label, 20000);
    end
    group_end("18 steps, nothing spurious, every fresh frame bit-exact");

    group_begin("resets: single frames after a long idle");
    foreach (fresh[k]) begin
      repeat (1500) @(posedge clk);
      run_frames('{fresh[k]}, 0, 1'b0, 1'b0, {"after a long idle, ", fresh[k].describe()});
    end
    group_end($sformatf("%0d frames", fresh.size()));
  endtask

  // Test selection

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0) random_state = 32'h2545_F491;
    if (!$value$plusargs("test=%s", test_name)) fatal("no +test given");
    void'($value$plusargs("period_ns=%f", format_model.clk_period));
    $display("test %s, clk period %0.3f ns, seed state %h", test_name, period_ns, random_state);

    case (test_name)
      "workload": test_workload();
      "basic", "blocks", "wide", "pass2_off", "black", "flat": test_case(test_name);
      "stalls": test_stalls();
      "frames": test_frames();
      "resets": test_resets();
      "apb": test_apb();
      "input": test_input();
      default: fatal({"unknown test ", test_name});
    endcase
    $display("cycles %0d", cycle);
    finish_run();
  end

endmodule
