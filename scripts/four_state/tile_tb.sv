`timescale 1ns / 1ps
// Four-state reset check of nlm_tile
module four_state_tb;

  localparam real CLK_PERIOD = 7.518;
  localparam int RESET_CYCLES = 4;

  logic clk = 1'b0;
  logic rst_n;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Column bus, data undriven between beats
  logic [125:0] col_in_data = 'x;
  logic         col_in_valid = 1'b0;
  logic         col_in_first = 1'b0;
  logic [3:0]   col_in_shift = 'x;
  logic [125:0] col_out_data;
  logic         col_out_valid;
  logic         col_out_first;
  logic [3:0]   col_out_shift;
  logic [47:0]  chain_out_data;
  logic [47:0]  ret_out_data;
  logic [3:0]   scan_out;

  nlm_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tile_id        (2'd1),
    .col_in_data    (col_in_data),
    .col_in_valid   (col_in_valid),
    .col_in_first   (col_in_first),
    .col_in_shift   (col_in_shift),
    .col_out_data   (col_out_data),
    .col_out_valid  (col_out_valid),
    .col_out_first  (col_out_first),
    .col_out_shift  (col_out_shift),
    .chain_in_data  (48'd0),
    .chain_out_data (chain_out_data),
    .ret_in_data    (48'd0),
    .ret_out_data   (ret_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // Control outputs, sampled at every falling edge once the reset is released
  logic checking = 1'b0;
  int   samples = 0;
  int   unknown = 0;
  int   beats = 0;

  // Icarus gets $isunknown wrong on a concatenation of nets, so the check
  // uses the reduction XOR, which is X for any X or Z bit.
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      beats += col_out_valid === 1'b1;
      if ((^{col_out_valid, col_out_first}) === 1'bx) begin
        unknown++;
        if (unknown <= 5)
          $display("X at %0.3f ns: col_out_valid %b col_out_first %b", $realtime, col_out_valid, col_out_first);
      end
    end
  end

  // Stimulus
  // Two blocks of seven beats go through once the reset is released, so the
  // control outputs must also stay known while they carry beats.
  task automatic send_block(input logic [3:0] shift);
    for (int beat = 0; beat < 7; beat++) begin
      @(negedge clk);
      col_in_valid = 1'b1;
      col_in_first = beat == 0;
      col_in_shift = beat == 0 ? shift : 4'bx;
      col_in_data = {119'd0, beat[6:0]};
    end
    @(negedge clk);
    col_in_valid = 1'b0;
    col_in_first = 1'b0;
    col_in_shift = 'x;
    col_in_data = 'x;
    repeat (1) @(negedge clk);
  endtask

  // Reset
  // The reset starts unknown and falls before the first clock edge. It acts
  // asynchronously, so the outputs must be known before that edge.
  logic known_in_reset;

  initial begin
    #0.5 rst_n = 1'b0;
    #1;
    known_in_reset = (^{col_out_valid, col_out_first}) !== 1'bx;
    if (!known_in_reset)
      $display("X at 1.5 ns, in reset before the first clock edge: col_out_valid %b col_out_first %b",
               col_out_valid, col_out_first);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (8) @(negedge clk);
    send_block(4'd3);
    send_block(4'd5);
    repeat (60) @(negedge clk);
    if (known_in_reset && unknown == 0 && beats == 14)
      $display("FOUR_STATE PASS: col_out_valid and col_out_first known in %0d samples, %0d beats out",
               samples, beats);
    else
      $display("FOUR_STATE FAIL: %0s%0d of %0d samples with X or Z on col_out_valid or col_out_first, %0d of 14 beats out",
               known_in_reset ? "" : "X in reset, ", unknown, samples, beats);
    $finish;
  end

endmodule
