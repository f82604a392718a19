// Overlap average
//
// Restored pixels arrive one a cycle, nine of a pass-one block and then nine
// of a pass-two block. Each row of a block adds its left pixel to the right
// pixel of the previous block, and its top row adds the partial sum that the
// block row above left in the row memory, so a column is final once its bottom
// row has arrived. The columns are then written in fixed cycles of the period:
// pass one's rows into pass two's line buffer, pass two's even rows there too,
// its odd rows into the held byte of the row memory, and the bottom rows of
// both passes into the row memory as partial sums for the next block row.
module overlap_average (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  phase,
  input  logic [7:0]  restored,

  // Block five slots back
  input  logic        late_valid,
  input  logic [7:0]  late_cx,
  input  logic        late_first_col,
  input  logic        late_last_col,
  input  logic        late_first_row,
  input  logic        late_last_row,
  input  logic [3:0]  late_slot,

  // Pass two's next block column
  input  logic [7:0]  pass2_next_cx,

  // Row memory
  output logic        row_enable,
  output logic        row_write,
  output logic [7:0]  row_address,
  output logic [31:0] row_write_data,
  output logic [31:0] row_write_mask,
  input  logic [31:0] row_read_data,

  // Pass two's line buffer
  output logic [2:0]  ring_write,
  output logic [7:0]  ring_address,
  output logic [95:0] ring_write_data,
  output logic [95:0] ring_write_mask,

  // Progress
  output logic [7:0]  rows_mid,
  output logic [7:0]  landed_sequence,
  output logic [8:0]  landed_cx
);

  // Results reach this unit one cycle into the period, so the schedule below
  // counts from there.
  logic [4:0] step;

  assign step = (phase == 5'd0) ? 5'd17 : phase - 5'd1;

  function automatic logic [3:0] slot_add(logic [3:0] slot, int delta);
    int s;
    s = int'(slot) + delta;
    if (s < 0)
      s = s + 12;
    else if (s > 11)
      s = s - 12;
    return 4'(s);
  endfunction

  // Blocks of the two passes
  logic       block_valid [2];
  logic [7:0] block_cx [2];
  logic       block_first_col [2];
  logic       block_last_col [2];
  logic       block_first_row [2];
  logic       block_last_row [2];
  logic [3:0] block_slot [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_valid[0] <= 1'b0;
      block_valid[1] <= 1'b0;
    end else begin
      if (step == 5'd17)
        block_valid[0] <= late_valid;
      if (step == 5'd8)
        block_valid[1] <= late_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      if (step == (q == 0 ? 5'd17 : 5'd8)) begin
        block_cx[q]        <= late_cx;
        block_first_col[q] <= late_first_col;
        block_last_col[q]  <= late_last_col;
        block_first_row[q] <= late_first_row;
        block_last_row[q]  <= late_last_row;
        block_slot[q]      <= late_slot;
      end
    end
  end

  // Pixel position in the block
  logic       pass;
  logic [3:0] pixel;
  logic [1:0] row;
  logic [1:0] column;

  assign pass  = step >= 5'd9;
  assign pixel = pass ? 4'(step - 5'd9) : step[3:0];

  always_comb begin
    row    = 2'd0;
    column = 2'd0;
    case (pixel)
      4'd0: begin row = 2'd0; column = 2'd0; end
      4'd1: begin row = 2'd0; column = 2'd1; end
      4'd2: begin row = 2'd0; column = 2'd2; end
      4'd3: begin row = 2'd1; column = 2'd0; end
      4'd4: begin row = 2'd1; column = 2'd1; end
      4'd5: begin row = 2'd1; column = 2'd2; end
      4'd6: begin row = 2'd2; column = 2'd0; end
      4'd7: begin row = 2'd2; column = 2'd1; end
      default: begin row = 2'd2; column = 2'd2; end
    endcase
  end

  // Sums
  // The addend of each pixel is prepared ahead: two cycles before the pixel
  // we pick the right column of the previous block and the rounding offset,
  // and one cycle before we add the partial sum that the row memory has just
  // delivered. Only one adder then follows the divider.
  logic [7:0] right [2][3];
  logic       ahead_pass;
  logic [1:0] ahead_row;
  logic [1:0] ahead_column;
  logic       ahead_final;
  logic [1:0] ahead_shift;
  logic       early_pass;
  logic       early_top;
  logic [8:0] early_addend;
  logic       early_final;
  logic [1:0] early_shift;
  logic [9:0] addend;
  logic [1:0] shift;
  logic       final_sum;
  logic [9:0] total;
  logic [7:0] final_value;

  // The pixel position two cycles ahead comes from flops loaded one cycle
  // earlier still.
  logic [4:0] lead_phase;
  logic       lead_pass;
  logic [3:0] lead_pixel;

  assign lead_phase = (phase == 5'd17) ? 5'd0 : phase + 5'd1;
  assign lead_pass  = lead_phase >= 5'd8 && lead_phase != 5'd17;
  assign lead_pixel = (lead_phase == 5'd17) ? 4'd0 : (lead_pass ? 4'(lead_phase - 5'd8) : 4'(lead_phase + 5'd1));

  always_ff @(posedge clk) begin
    ahead_pass   <= lead_pass;
    ahead_row    <= (lead_pixel < 4'd3) ? 2'd0 : ((lead_pixel < 4'd6) ? 2'd1 : 2'd2);
    case (lead_pixel)
      4'd0, 4'd3, 4'd6: ahead_column <= 2'd0;
      4'd1, 4'd4, 4'd7: ahead_column <= 2'd1;
      default:          ahead_column <= 2'd2;
    endcase
  end

  assign ahead_final = !(ahead_row == 2'd2 && !block_last_row[ahead_pass]);
  assign ahead_shift = 2'(ahead_column == 2'd0) + 2'(ahead_row == 2'd0);

  always_ff @(posedge clk) begin
    early_pass   <= ahead_pass;
    early_top    <= ahead_row == 2'd0;
    early_final  <= ahead_final;
    early_shift  <= ahead_shift;
    early_addend <= ((ahead_column == 2'd0) ? {1'b0, right[ahead_pass][ahead_row]} : 9'd0) +
                    ((ahead_final && ahead_shift != 2'd0) ? (9'd1 << (ahead_shift - 2'd1)) : 9'd0);
  end

  always_ff @(posedge clk) begin
    addend    <= {1'b0, early_addend} +
                 (early_top ? {1'b0, early_pass ? row_read_data[17:9] : row_read_data[8:0]} : 10'd0);
    shift     <= early_shift;
    final_sum <= early_final;
  end

  assign total       = {2'b00, restored} + addend;
  assign final_value = 8'(total >> (final_sum ? shift : 2'd0));

  // Column values: top and middle rows final, bottom row final or partial
  logic [7:0] top [2][3];
  logic [7:0] middle [2][3];
  logic [8:0] bottom [2][3];

  // An idle slot must leave the values of the pass's last block alone.
  always_ff @(posedge clk) begin
    if (column == 2'd2 && block_valid[pass] && !block_last_col[pass])
      right[pass][row] <= restored;
    if (block_valid[pass]) begin
      case (row)
        2'd0: top[pass][column] <= final_value;
        2'd1: middle[pass][column] <= final_value;
        default: bottom[pass][column] <= final_sum ? {1'b0, final_value} : total[8:0];
      endcase
    end
  end

  // Fixed access cycles, in steps
  //   row memory reads   pass one 15 16 17  pass two 6 7 8
  //   row memory writes  pass one 10 11 12  pass two 1 2 3
  //   ring writes        pass one 7 8 16    pass two 17 0 1
  // Each access is decided a step ahead and held in flops, so the macro
  // pins see only flops and, for the write data, a byte select.
  logic [4:0] next_step;
  logic       read_access;
  logic [1:0] read_column;
  logic       row_access;
  logic       row_pass;
  logic [1:0] row_column;
  logic       ring_access;
  logic       ring_pass;
  logic [1:0] ring_column;

  assign next_step = phase;

  always_comb begin
    read_access = 1'b1;
    read_column = 2'd0;
    case (next_step)
      5'd15: read_column = 2'd0;
      5'd16: read_column = 2'd1;
      5'd17: read_column = 2'd2;
      5'd6:  read_column = 2'd0;
      5'd7:  read_column = 2'd1;
      5'd8:  read_column = 2'd2;
      default: read_access = 1'b0;
    endcase

    row_access = 1'b1;
    row_pass   = 1'b0;
    row_column = 2'd0;
    case (next_step)
      5'd10: begin row_pass = 1'b0; row_column = 2'd0; end
      5'd11: begin row_pass = 1'b0; row_column = 2'd1; end
      5'd12: begin row_pass = 1'b0; row_column = 2'd2; end
      5'd1:  begin row_pass = 1'b1; row_column = 2'd0; end
      5'd2:  begin row_pass = 1'b1; row_column = 2'd1; end
      5'd3:  begin row_pass = 1'b1; row_column = 2'd2; end
      default: row_access = 1'b0;
    endcase

    ring_access = 1'b1;
    ring_pass   = 1'b0;
    ring_column = 2'd0;
    case (next_step)
      5'd7:  begin ring_pass = 1'b0; ring_column = 2'd0; end
      5'd8:  begin ring_pass = 1'b0; ring_column = 2'd1; end
      5'd16: begin ring_pass = 1'b0; ring_column = 2'd2; end
      5'd17: begin ring_pass = 1'b1; ring_column = 2'd0; end
      5'd0:  begin ring_pass = 1'b1; ring_column = 2'd1; end
      5'd1:  begin ring_pass = 1'b1; ring_column = 2'd2; end
      default: ring_access = 1'b0;
    endcase
  end

  function automatic logic column_exists(logic [1:0] position, logic first_col, logic last_col);
    case (position)
      2'd0:    return !first_col;
      2'd1:    return 1'b1;
      default: return last_col;
    endcase
  endfunction

  // Row memory access
  // The partial sums for a block's top row are read three to one steps
  // before its first pixel, while the block is still on the tag port.
  logic       row_valid;
  logic       row_held;
  logic       row_partial;
  logic [1:0] write_column;

  assign row_valid   = row_access && block_valid[row_pass] &&
                       column_exists(row_column, block_first_col[row_pass], block_last_col[row_pass]) &&
                       !(row_pass == 1'b0 && block_last_row[0]);
  assign row_held    = row_pass && !block_first_row[1];
  assign row_partial = !block_last_row[row_pass];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_enable     <= 1'b0;
      row_write      <= 1'b0;
      row_address    <= 8'd0;
      row_write_mask <= 32'd0;
      write_column   <= 2'd0;
    end else begin
      row_enable     <= 1'b0;
      row_write      <= 1'b0;
      row_address    <= 8'd0;
      row_write_mask <= 32'd0;
      write_column   <= row_column;
      if (read_access && late_valid) begin
        row_enable  <= 1'b1;
        row_address <= late_cx - 8'd1 + 8'(read_column);
      end else if (row_valid) begin
        row_enable  <= 1'b1;
        row_write   <= 1'b1;
        row_address <= block_cx[row_pass] - 8'd1 + 8'(row_column);
        if (row_pass == 1'b0)
          row_write_mask[8:0] <= 9'h1ff;
        else begin
          row_write_mask[17:9]  <= row_partial ? 9'h1ff : 9'h000;
          row_write_mask[25:18] <= row_held ? 8'hff : 8'h00;
        end
      end
    end
  end

  always_comb begin
    row_write_data        = 32'd0;
    row_write_data[8:0]   = bottom[0][write_column];
    row_write_data[17:9]  = bottom[1][write_column];
    row_write_data[25:18] = top[1][write_column];
  end

  // Ring writes
  // Pass one writes rows cy-1, cy and, in the last block row, cy+1 at their
  // own slots. Pass two writes row cy two slots back (row 0 one slot back)
  // and, in the last block row, row H-1 at the block's own slot. That block
  // row is the last to read the input rows there, but the next block still
  // reads the two columns that a block writes. When pass two stops in the
  // middle of a row, the next block has not read them yet, so the block's two
  // columns are held back and written in a free step once the next block has
  // gone.
  logic       ring_valid;
  logic       defer;
  logic       flush;
  logic       hold [2];
  logic [7:0] hold_cx;
  logic [3:0] hold_slot;
  logic       hold_first_row;
  logic       hold_last_row;
  logic       held_back;
  logic       release_landed;
  logic [7:0] write_cx;
  logic [3:0] slot;
  logic       first_row_here;
  logic       last_row_here;
  logic [3:0] top_slot;
  logic [3:0] middle_slot;
  logic [3:0] bottom_slot;
  logic       top_used;
  logic       bottom_used;
  logic       lane_pass;
  logic [1:0] lane_column;
  logic [1:0] lane_source [12];

  assign ring_valid = ring_access && block_valid[ring_pass] &&
                      column_exists(ring_column, block_first_col[ring_pass], block_last_col[ring_pass]);
  assign defer      = ring_valid && ring_pass && ring_column != 2'd2 && !block_last_col[1] &&
                      pass2_next_cx == block_cx[1] + 8'd2;
  assign flush      = ring_access && ring_pass && ring_column != 2'd2 && !block_valid[1] &&
                      hold[ring_column[0]] && pass2_next_cx != hold_cx + 8'd2;
  assign write_cx      = flush ? hold_cx : block_cx[ring_pass];
  assign slot          = flush ? hold_slot : block_slot[ring_pass];
  assign first_row_here = flush ? hold_first_row : block_first_row[ring_pass];
  assign last_row_here  = flush ? hold_last_row : block_last_row[ring_pass];

  always_comb begin
    if (ring_pass == 1'b0) begin
      top_slot    = slot_add(slot, -1);
      middle_slot = slot;
      bottom_slot = slot_add(slot, 1);
      top_used    = !block_first_row[0];
      bottom_used = block_last_row[0];
    end else begin
      top_slot    = slot;
      middle_slot = slot_add(slot, first_row_here ? -1 : -2);
      bottom_slot = slot;
      top_used    = 1'b0;
      bottom_used = last_row_here;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_address    <= 8'd0;
      ring_write_mask <= 96'd0;
      lane_pass       <= 1'b0;
      lane_column     <= 2'd0;
      for (int j = 0; j < 12; j++)
        lane_source[j] <= 2'd0;
    end else begin
      ring_address    <= 8'd0;
      ring_write_mask <= 96'd0;
      lane_pass       <= ring_pass;
      lane_column     <= ring_column;
      if ((ring_valid && !defer) || flush) begin
        ring_address <= write_cx - 8'd1 + 8'(ring_column);
        for (int j = 0; j < 12; j++) begin
          if (top_used && top_slot == 4'(j)) begin
            ring_write_mask[8 * j +: 8] <= 8'hff;
            lane_source[j] <= 2'd0;
          end else if (middle_slot == 4'(j)) begin
            ring_write_mask[8 * j +: 8] <= 8'hff;
            lane_source[j] <= 2'd1;
          end else if (bottom_used && bottom_slot == 4'(j)) begin
            ring_write_mask[8 * j +: 8] <= 8'hff;
            lane_source[j] <= 2'd2;
          end
        end
      end
    end
  end

  // Held-back columns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold[0]        <= 1'b0;
      hold[1]        <= 1'b0;
      held_back      <= 1'b0;
      release_landed <= 1'b0;
    end else begin
      release_landed <= 1'b0;
      if (defer) begin
        hold[ring_column[0]] <= 1'b1;
        held_back            <= 1'b1;
      end
      if (flush) begin
        hold[ring_column[0]] <= 1'b0;
        if (!hold[!ring_column[0]])
          release_landed <= 1'b1;
      end
      if (step == 5'd4)
        held_back <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (defer) begin
      hold_cx       <= block_cx[1];
      hold_slot      <= block_slot[1];
      hold_first_row <= block_first_row[1];
      hold_last_row  <= block_last_row[1];
    end

  logic [7:0] lane_top;
  logic [7:0] lane_middle;
  logic [7:0] lane_bottom;

  assign lane_top    = top[lane_pass][lane_column];
  assign lane_middle = middle[lane_pass][lane_column];
  assign lane_bottom = bottom[lane_pass][lane_column][7:0];

  for (genvar j = 0; j < 12; j++) begin : g_lane
    assign ring_write_data[8 * j +: 8] = (lane_source[j] == 2'd0) ? lane_top :
                                         (lane_source[j] == 2'd1) ? lane_middle : lane_bottom;
  end

  for (genvar m = 0; m < 3; m++) begin : g_ring_write
    assign ring_write[m] = ring_write_mask[32 * m +: 32] != 32'd0;
  end

  // Progress
  // Pass one's rows count as written after the ring write of the last column
  // of a block row. Pass two's blocks count after their last row memory write,
  // or after their held-back columns are written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_mid        <= 8'd0;
      landed_sequence <= 8'd0;
      landed_cx       <= 9'd0;
    end else begin
      if (step == 5'd17 && block_valid[0] && block_last_col[0])
        rows_mid <= rows_mid + (block_first_row[0] ? 8'd1 : (block_last_row[0] ? 8'd3 : 8'd2));
      if (release_landed)
        landed_cx <= {1'b0, hold_cx} + 9'd2;
      if (step == 5'd4 && block_valid[1] && !held_back) begin
        if (block_last_col[1]) begin
          landed_sequence <= landed_sequence + 8'd1;
          landed_cx       <= 9'd0;
        end else begin
          landed_cx <= {1'b0, block_cx[1]} + 9'd2;
        end
      end
    end
  end

  // Invariants
  // Only the block before a pause is ever held back, and it is written before
  // the next block's results arrive.
  assert property (@(posedge clk) disable iff (!rst_n) !(defer && (hold[0] || hold[1]) && !held_back));
  assert property (@(posedge clk) disable iff (!rst_n) !(late_valid && step == 5'd8 && (hold[0] || hold[1])));

endmodule
