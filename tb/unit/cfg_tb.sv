// Unit testbench for apb_regs and cfg_sync
`timescale 1ns/1ps

module cfg_tb;

  localparam realtime PCLK_HALF = 10.0;
  localparam realtime CLK_HALF  = 3.759;

  // Clocks and raw resets
  logic pclk = 1'b0;
  logic clk  = 1'b0;
  logic presetn_raw = 1'b0;
  logic rst_n_raw   = 1'b0;

  always #(PCLK_HALF) pclk = ~pclk;
  always #(CLK_HALF)  clk  = ~clk;

  logic presetn;
  logic rst_n;

  reset_sync u_preset_sync (.clk(pclk), .rst_n_in(presetn_raw), .test_mode(1'b0), .rst_n_out(presetn));
  reset_sync u_reset_sync  (.clk(clk),  .rst_n_in(rst_n_raw),   .test_mode(1'b0), .rst_n_out(rst_n));

  // Units under test
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [7:0]  paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic [8:0]  staged_width,  cfg_width;
  logic [12:0] staged_height, cfg_height;
  logic [3:0]  staged_shift1, staged_shift2, cfg_shift1, cfg_shift2;
  logic        staged_en1, staged_en2, cfg_en1, cfg_en2;
  logic        commit, committed, busy, loaded_status, cfg_loaded;

  apb_regs u_regs (
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (psel),
    .apb_penable   (penable),
    .apb_pwrite    (pwrite),
    .apb_paddr     (paddr),
    .apb_pwdata    (pwdata),
    .apb_prdata    (prdata),
    .apb_pready    (pready),
    .apb_pslverr   (pslverr),
    .staged_width  (staged_width),
    .staged_height (staged_height),
    .staged_shift1 (staged_shift1),
    .staged_shift2 (staged_shift2),
    .staged_en1    (staged_en1),
    .staged_en2    (staged_en2),
    .commit        (commit),
    .committed     (committed),
    .busy          (busy),
    .loaded        (loaded_status)
  );

  cfg_sync u_sync (
    .pclk          (pclk),
    .presetn       (presetn),
    .clk           (clk),
    .scan_en       (1'b0),
    .rst_n         (rst_n),
    .commit        (commit),
    .committed     (committed),
    .staged_width  (staged_width),
    .staged_height (staged_height),
    .staged_shift1 (staged_shift1),
    .staged_shift2 (staged_shift2),
    .staged_en1    (staged_en1),
    .staged_en2    (staged_en2),
    .busy          (busy),
    .loaded_status (loaded_status),
    .cfg_loaded    (cfg_loaded),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .cfg_shift1    (cfg_shift1),
    .cfg_shift2    (cfg_shift2),
    .cfg_en1       (cfg_en1),
    .cfg_en2       (cfg_en2)
  );

  // Sets are packed like the FRAME and FILTER words: {FILTER[9:0], FRAME}
  typedef struct packed {
    logic [9:0]  filter;
    logic [31:0] frame;
  } set_t;

  function automatic set_t make_set(int width, int height, int shift1, int shift2, bit en1, bit en2);
    make_set.frame  = (32'(height) << 16) | 32'(width);
    make_set.filter = {en2, en1, 4'(shift2), 4'(shift1)};
  endfunction

  function automatic set_t compute_set();
    return make_set(int'(cfg_width), int'(cfg_height), int'(cfg_shift1), int'(cfg_shift2),
                    cfg_en1, cfg_en2);
  endfunction

  function automatic set_t staged_set();
    return make_set(int'(staged_width), int'(staged_height), int'(staged_shift1),
                    int'(staged_shift2), staged_en1, staged_en2);
  endfunction

  // Each old and new pair in the reset sweeps differs in every field, so a
  // mix of the two matches neither.
  set_t set_a = make_set(64, 48, 3, 5, 1'b1, 1'b0);
  set_t set_b = make_set(248, 4094, 12, 10, 1'b0, 1'b1);
  set_t set_c = make_set(8, 8, 0, 15, 1'b1, 1'b0);
  set_t set_d = make_set(256, 4096, 15, 0, 1'b0, 1'b1);

  set_t reset_set = make_set(256, 256, 4, 4, 1'b1, 1'b1);

  // Bookkeeping
  int      errors = 0;
  int      checks = 0;
  int      landings = 0;
  set_t    accepted[$];
  realtime commit_time;

  task automatic check(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $realtime, what);
    end
  endtask

  function automatic bit is_accepted(set_t value);
    foreach (accepted[i])
      if (accepted[i] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge pclk)
    if (commit) begin
      accepted.push_back(staged_set());
      commit_time = $realtime;
    end

  // Compute side monitor, sampled mid-cycle
  // The copy may change only after a cycle with load high, and every load
  // must bring a whole set that a commit accepted.
  logic load_pending = 1'b0;
  bit   first_sample = 1'b1;
  set_t previous_value;

  always @(negedge clk) begin
    set_t value;
    value = compute_set();
    if (load_pending) begin
      landings++;
      check(is_accepted(value), $sformatf("compute copy %h is no accepted set", value));
    end else if (!first_sample) begin
      check(value == previous_value, "compute copy changed without a load");
    end
    previous_value = value;
    load_pending   = u_sync.load;
    first_sample   = 1'b0;
  end

  // APB transfers
  // Each task drives 1 ns after a rising pclk edge, so that no input changes
  // at the edge where the flops sample it, and samples the response in the
  // middle of the access phase.
  task automatic apb_access(bit write, logic [7:0] address, logic [31:0] data, bit skip_setup,
                            output logic [31:0] read_data, output logic error);
    #1;
    psel    = 1'b1;
    penable = skip_setup;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    if (!skip_setup) begin
      @(posedge pclk);
      #1;
      penable = 1'b1;
    end
    @(negedge pclk);
    read_data = prdata;
    error     = pslverr;
    check(pready === 1'b1, "pready low");
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic apb_write(logic [7:0] address, logic [31:0] data, bit expect_error);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, 1'b0, unused, error);
    check(error == expect_error, $sformatf("write %h to %h: pslverr %b", data, address, error));
  endtask

  task automatic apb_read(logic [7:0] address, logic [31:0] expected, bit expect_error);
    logic [31:0] data;
    logic        error;
    apb_access(1'b0, address, 32'hDEAD_BEEF, 1'b0, data, error);
    check(error == expect_error, $sformatf("read %h: pslverr %b", address, error));
    check(data == expected, $sformatf("read %h: %h, expected %h", address, data, expected));
  endtask

  task automatic stage(set_t value);
    apb_write(8'h04, value.frame, 1'b0);
    apb_write(8'h08, 32'(value.filter), 1'b0);
  endtask

  task automatic wait_settled();
    int cycles = 0;
    while ((busy || !cfg_loaded) && cycles < 200) begin
      @(posedge pclk);
      cycles++;
    end
    repeat (3) @(posedge pclk);
  endtask

  task automatic commit_and_land(set_t value);
    stage(value);
    apb_write(8'h00, 32'h1, 1'b0);
    wait_settled();
    check(compute_set() == value, $sformatf("landed %h, expected %h", compute_set(), value));
    check(cfg_loaded && !busy && loaded_status && committed, "status after landing");
  endtask

  // Raw reset pulses of one cycle of their own clock
  task automatic pulse_presetn();
    presetn_raw = 1'b0;
    #(2 * PCLK_HALF);
    presetn_raw = 1'b1;
  endtask

  task automatic pulse_rst_n();
    rst_n_raw = 1'b0;
    #(2 * CLK_HALF);
    rst_n_raw = 1'b1;
  endtask

  // Returns at the edge that releases presetn, so that the next access has
  // its first phase in the first cycle out of reset.
  task automatic wait_presetn_release();
    if (!presetn)
      @(posedge presetn);
  endtask

  int transfer_cycles;
  int old_kept = 0;
  int new_taken = 0;
  int cases = 0;

  initial begin
    int bad_width[6]  = '{4, 0, 264, 511, 12, 100};
    int bad_height[5] = '{6, 0, 4098, 8190, 257};

    // Power-up with both resets
    #(10 * PCLK_HALF + 1.3);
    presetn_raw = 1'b1;
    rst_n_raw   = 1'b1;
    wait_presetn_release();

    // Reset values, first access after presetn
    apb_read(8'h04, 32'h0100_0100, 1'b0);
    apb_read(8'h08, 32'h0000_0344, 1'b0);
    apb_read(8'h00, 32'h0, 1'b0);
    apb_read(8'h0C, 32'h0, 1'b0);

    // Read back and reserved bits
    apb_write(8'h04, 32'hFFFF_FFFF, 1'b0);
    apb_read(8'h04, 32'h1FFF_01FF, 1'b0);
    apb_write(8'h08, 32'hFFFF_FFFF, 1'b0);
    apb_read(8'h08, 32'h0000_03FF, 1'b0);
    apb_write(8'h08, 32'h0000_0000, 1'b0);
    apb_read(8'h08, 32'h0000_0000, 1'b0);
    apb_write(8'h00, 32'hFFFF_FFFE, 1'b0);
    apb_read(8'h00, 32'h0, 1'b0);

    // Unmapped addresses and STATUS write
    apb_read(8'h10, 32'h0, 1'b1);
    apb_read(8'h05, 32'h0, 1'b1);
    apb_read(8'hFC, 32'h0, 1'b1);
    apb_write(8'h10, 32'h1, 1'b1);
    apb_write(8'h0C, 32'h7, 1'b1);
    apb_read(8'h0C, 32'h0, 1'b0);

    // Illegal sets
    foreach (bad_width[i]) begin
      stage(make_set(bad_width[i], 64, 1, 1, 1'b1, 1'b1));
      apb_write(8'h00, 32'h1, 1'b1);
    end
    foreach (bad_height[i]) begin
      stage(make_set(64, bad_height[i], 1, 1, 1'b1, 1'b1));
      apb_write(8'h00, 32'h1, 1'b1);
    end
    repeat (20) @(posedge pclk);
    check(accepted.size() == 0 && !busy && !committed, "illegal set had an effect");

    // No commit yet, so the copy request waits
    repeat (100) @(posedge pclk);
    check(!cfg_loaded && !busy && !loaded_status, "copy request served before any commit");

    stage(set_a);
    apb_write(8'h00, 32'h0, 1'b0);
    repeat (10) @(posedge pclk);
    check(!busy && !committed && accepted.size() == 0, "COMMIT = 0 had an effect");

    // First commit
    apb_write(8'h00, 32'h1, 1'b0);
    apb_read(8'h0C, 32'h3, 1'b0);
    while (busy) @(posedge pclk);
    transfer_cycles = int'(($realtime - commit_time) / (2 * PCLK_HALF));
    $display("handshake: BUSY for %0d pclk cycles after the commit edge", transfer_cycles);
    wait_settled();
    check(compute_set() == set_a, "first commit landed");
    apb_read(8'h0C, 32'h6, 1'b0);

    // Commit while busy, staging while busy
    stage(set_b);
    apb_write(8'h00, 32'h1, 1'b0);
    apb_write(8'h00, 32'h1, 1'b1);
    apb_write(8'h04, set_c.frame, 1'b0);
    check(busy, "transfer shorter than the test assumes");
    wait_settled();
    check(compute_set() == set_b, "refused commit changed the set");
    apb_read(8'h04, set_c.frame, 1'b0);
    commit_and_land(set_c);

    // rst_n alone: copy request and reload
    stage(set_d);
    pulse_rst_n();
    #1;
    check(!cfg_loaded, "cfg_loaded after rst_n");
    @(posedge pclk);
    while (!busy) @(posedge pclk);
    apb_write(8'h00, 32'h1, 1'b1);
    wait_settled();
    check(compute_set() == set_c, "reload after rst_n");

    // Commit in the first pclk cycle after rst_n. Depending on the phase it
    // serves the copy request or meets the copy transfer and is refused.
    begin
      logic [31:0] unused;
      logic        error;
      set_t        expected;
      pulse_rst_n();
      if (!rst_n) @(posedge rst_n);
      @(posedge pclk);
      apb_access(1'b1, 8'h00, 32'h1, 1'b0, unused, error);
      expected = error ? set_c : set_d;
      wait_settled();
      check(compute_set() == expected, "commit right after rst_n");
      if (error) begin
        $display("commit in the first cycle after rst_n: refused, the copy transfer came first");
        commit_and_land(set_d);
      end else begin
        $display("commit in the first cycle after rst_n: accepted");
      end
    end

    // presetn alone keeps the compute copy; LOADED needs two cycles to return
    pulse_presetn();
    wait_presetn_release();
    apb_read(8'h0C, 32'h0, 1'b0);
    apb_read(8'h0C, 32'h4, 1'b0);
    check(cfg_loaded && compute_set() == set_d, "presetn alone changed the compute copy");

    // rst_n with nothing committed since presetn: the request waits
    pulse_rst_n();
    repeat (100) @(posedge pclk);
    check(!cfg_loaded && !busy, "request served without a commit since presetn");
    commit_and_land(set_a);

    // presetn in every cycle of a transfer, at four phases. Phase 0 ends with
    // a bare access phase in the first cycle out of reset, the earliest
    // possible commit; the others start their next access there.
    for (int offset = 0; offset <= transfer_cycles + 2; offset++) begin
      for (int phase = 0; phase < 4; phase++) begin
        set_t old_set;
        set_t new_set;
        set_t next_set;
        set_t kept;

        old_set  = compute_set();
        new_set  = (old_set == set_a || old_set == set_c) ? set_b : set_a;
        next_set = (old_set == set_c) ? set_d : set_c;

        stage(new_set);
        fork
          apb_write(8'h00, 32'h1, 1'b0);
          begin
            @(posedge pclk);
            #(offset * 2 * PCLK_HALF + phase * 4.7 + 0.4);
            pulse_presetn();
          end
        join

        wait_presetn_release();
        kept = compute_set();
        check(cfg_loaded && (kept == old_set || kept == new_set),
              $sformatf("presetn at cycle %0d phase %0d left %h", offset, phase, kept));
        if (kept == old_set)
          old_kept++;
        else
          new_taken++;

        if (phase == 0) begin
          logic [31:0] unused;
          logic        error;
          apb_access(1'b1, 8'h00, 32'h1, 1'b0, unused, error);
          check(!error, "first-cycle commit refused");
          wait_settled();
          check(compute_set() == reset_set, $sformatf("first-cycle commit after presetn at cycle %0d", offset));
        end else begin
          stage(next_set);
          check(compute_set() == kept, "compute copy changed after presetn");
        end
        commit_and_land(next_set);
        cases++;
      end
    end
    $display("presetn during a transfer: %0d cases, old set kept %0d, new set taken %0d",
             cases, old_kept, new_taken);
    check(old_kept > 0 && new_taken > 0, "sweep did not reach both outcomes");

    // rst_n in every cycle of a transfer
    for (int offset = 0; offset <= transfer_cycles + 2; offset++) begin
      set_t new_set;
      new_set = (compute_set() == set_b) ? set_d : set_b;
      stage(new_set);
      fork
        apb_write(8'h00, 32'h1, 1'b0);
        begin
          @(posedge pclk);
          #(offset * 2 * PCLK_HALF + offset * 1.3);
          pulse_rst_n();
        end
      join
      wait_settled();
      check(compute_set() == new_set, $sformatf("rst_n at cycle %0d left %h", offset, compute_set()));
    end

    // Both resets together during a transfer
    stage(set_c);
    fork
      apb_write(8'h00, 32'h1, 1'b0);
      begin
        repeat (4) @(posedge pclk);
        #3.1;
        presetn_raw = 1'b0;
        rst_n_raw   = 1'b0;
        #(2 * PCLK_HALF);
        presetn_raw = 1'b1;
        rst_n_raw   = 1'b1;
      end
    join
    wait_presetn_release();
    apb_read(8'h0C, 32'h0, 1'b0);
    repeat (100) @(posedge pclk);
    check(!cfg_loaded && !busy && !committed, "request served after both resets");
    stage(set_b);
    apb_write(8'h00, 32'h1, 1'b0);
    wait_settled();
    check(compute_set() == set_b, "commit after both resets");

    $display("%0d checks, %0d loads seen, %0d errors", checks, landings, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
