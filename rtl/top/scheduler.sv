// Block scheduler
//
// Time runs in an 18-cycle period of two 9-cycle slots, the first for pass one
// and the second for pass two. One cycle before each slot we decide whether
// the pass's next block may go: every row it reads must be in its line buffer,
// and every location its results will overwrite must already be free. An
// issued block stays in the issue register for its whole slot, and the block
// position then moves on in raster order, from frame to frame.
module scheduler (
  input  logic        clk,
  input  logic        rst_n,

  // Frame table
  input  logic [2:0]  frames_in,
  output logic [1:0]  pass1_frame,
  output logic [1:0]  pass2_frame,
  input  logic [8:0]  pass1_width,
  input  logic [12:0] pass1_height,
  input  logic [3:0]  pass1_shift,
  input  logic        pass1_enable,
  input  logic [8:0]  pass2_width,
  input  logic [12:0] pass2_height,
  input  logic [3:0]  pass2_shift,
  input  logic        pass2_enable,

  // Progress of the other units, as global row numbers modulo 256
  input  logic [7:0]  rows_in,
  input  logic [7:0]  rows_mid,
  input  logic [7:0]  ring_row,
  input  logic [8:0]  ring_column,
  input  logic [7:0]  out_sequence,
  input  logic [1:0]  out_kind,
  input  logic [8:0]  out_column,
  output logic [7:0]  release1,

  // Pass two's next block
  output logic [7:0]  pass2_next_cx,

  // Period and slot
  output logic [4:0]  phase,
  output logic [2:0]  slot_index,

  // Block of the current slot
  output logic        issue_valid,
  output logic        issue_pass,
  output logic [7:0]  issue_cx,
  output logic [11:0] issue_cy,
  output logic [8:0]  issue_width,
  output logic [12:0] issue_height,
  output logic [3:0]  issue_slot,
  output logic [3:0]  issue_shift,
  output logic        issue_enable,
  output logic        issue_first_col,
  output logic        issue_last_col,
  output logic        issue_first_row,
  output logic        issue_last_row
);

  // Period counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= 5'd0;
      slot_index <= 3'd0;
    end else begin
      phase <= (phase == 5'd17) ? 5'd0 : phase + 5'd1;
      if (phase == 5'd0 || phase == 5'd9)
        slot_index <= slot_index + 3'd1;
    end
  end

  // Block positions
  logic [7:0]  release2;
  logic [2:0]  frame1;
  logic [7:0]  cx1;
  logic [11:0] cy1;
  logic [7:0]  row1;
  logic [3:0]  slot1;

  logic [2:0]  frame2;
  logic [7:0]  cx2;
  logic [11:0] cy2;
  logic [7:0]  row2;
  logic [3:0]  slot2;
  logic [7:0]  sequence2;

  assign pass1_frame   = frame1[1:0];
  assign pass2_next_cx = cx2;
  assign pass2_frame = frame2[1:0];

  // Edge flags of the next block of each pass, one cycle behind its position.
  // A position only moves in a decision cycle, and the next decision is a
  // whole period away. The last-block flags are held low while their pass
  // has no live frame, because the frame table's entry has no reset and is
  // written on the same edge that makes the frame live.
  logic first_col1;
  logic last_col1;
  logic first_row1;
  logic last_row1;
  logic first_col2;
  logic last_col2;
  logic first_row2;
  logic last_row2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_col1 <= 1'b0;
      last_col1  <= 1'b0;
      first_row1 <= 1'b0;
      last_row1  <= 1'b0;
      first_col2 <= 1'b0;
      last_col2  <= 1'b0;
      first_row2 <= 1'b0;
      last_row2  <= 1'b0;
    end else begin
      first_col1 <= cx1 == 8'd0;
      last_col1  <= frames_in != frame1 && {1'b0, cx1} == pass1_width - 9'd2;
      first_row1 <= cy1 == 12'd0;
      last_row1  <= frames_in != frame1 && {1'b0, cy1} == pass1_height - 13'd2;
      first_col2 <= cx2 == 8'd0;
      last_col2  <= frames_in != frame2 && {1'b0, cx2} == pass2_width - 9'd2;
      first_row2 <= cy2 == 12'd0;
      last_row2  <= frames_in != frame2 && {1'b0, cy2} == pass2_height - 13'd2;
    end
  end

  // Pass one readiness
  // From its third block row on, pass two reads the top two rows of its
  // window for the last time, so their columns left of the window are free
  // as soon as the window has passed. Without this, pass one would stall on
  // the extra row of its last block row and starve pass two at every frame
  // end. Rows are compared as signed differences of global row numbers, which
  // never drift more than a few dozen rows apart.
  //
  // The output check looks at the highest slot twelve back that holds an
  // output row. In the last block row the extra row's slot holds one only in
  // a frame of twelve rows, where it is the frame's own row 0. Waiting on that
  // slot at other heights cost W = 24 frames two slots at every frame end.
  logic       frame1_live;
  logic [7:0] need_in;
  logic [7:0] write_row1;
  logic [7:0] previous_row1;
  logic [7:0] output_row1;
  logic [7:0] ring_gap;
  logic [7:0] release_gap;
  logic       window_moving2;
  logic       rows_ready1;
  logic       ring_free1;
  logic       output_read1;
  logic       ready1;

  assign frame1_live   = frames_in != frame1;
  assign need_in       = row1 + (last_row1 ? 8'd2 : 8'd4);
  assign write_row1    = row1 + (last_row1 ? 8'd1 : 8'd0);
  assign previous_row1 = write_row1 - 8'd12;
  assign output_row1   = row1 - ((last_row1 && pass1_height == 13'd12) ? 8'd11 : 8'd12);
  assign ring_gap      = ring_row - output_row1;
  assign rows_ready1   = !(rows_in - need_in >= 8'd128);
  assign release_gap   = release2 - previous_row1;
  assign ring_free1    = (release_gap != 8'd0 && release_gap < 8'd128) ||
                         ((release_gap == 8'd0 || release_gap == 8'hff) && window_moving2 &&
                          {1'b0, cx2} > {1'b0, cx1} + 9'd4);
  assign output_read1  = (ring_gap != 8'd0 && ring_gap < 8'd128) ||
                         (ring_gap == 8'd0 && ring_column > {1'b0, cx1} + 9'd1);
  assign ready1        = frame1_live && rows_ready1 && ring_free1 && output_read1;

  // Pass two readiness
  // A block row overwrites the held bytes of the previous odd row, which the
  // block row before wrote. The first block row of a frame writes none, so
  // the second one looks back two block rows, to the last frame's row H-3.
  logic       frame2_live;
  logic [7:0] need_mid;
  logic [7:0] held_gap;
  logic       rows_ready2;
  logic       held_free2;
  logic       ready2;

  assign frame2_live    = frames_in != frame2;
  assign window_moving2 = cy2 >= 12'd4;
  assign need_mid    = row2 + (last_row2 ? 8'd2 : 8'd4);
  assign rows_ready2 = !(rows_mid - need_mid >= 8'd128);
  assign held_gap    = out_sequence - (sequence2 - (cy2 == 12'd2 ? 8'd2 : 8'd1));
  assign held_free2  = first_row2 ||
                       (held_gap != 8'd0 && held_gap < 8'd128) ||
                       (held_gap == 8'd0 && (out_kind != 2'd0 || out_column > {1'b0, cx2} + 9'd1));
  assign ready2      = frame2_live && rows_ready2 && held_free2;

  // Decisions
  // Readiness is registered through two flops ahead of each decision. A
  // pass's own position does not move in between, and every other pointer
  // only ever frees more, so the older view is safe.
  logic decide1;
  logic decide2;
  logic ready1_late;
  logic ready2_late;
  logic ready1_early;
  logic ready2_early;
  logic go1;
  logic go2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready1_late  <= 1'b0;
      ready2_late  <= 1'b0;
      ready1_early <= 1'b0;
      ready2_early <= 1'b0;
    end else begin
      ready1_late  <= ready1;
      ready2_late  <= ready2;
      ready1_early <= ready1_late;
      ready2_early <= ready2_late;
    end
  end

  assign decide1 = phase == 5'd17;
  assign decide2 = phase == 5'd8;
  assign go1     = decide1 && ready1_early;
  assign go2     = decide2 && ready2_early;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid     <= 1'b0;
      issue_pass      <= 1'b0;
      issue_cx        <= 8'd0;
      issue_cy        <= 12'd0;
      issue_width     <= 9'd0;
      issue_height    <= 13'd0;
      issue_slot      <= 4'd0;
      issue_shift     <= 4'd0;
      issue_enable    <= 1'b0;
      issue_first_col <= 1'b0;
      issue_last_col  <= 1'b0;
      issue_first_row <= 1'b0;
      issue_last_row  <= 1'b0;
    end else if (decide1) begin
      issue_valid     <= ready1_early;
      issue_pass      <= 1'b0;
      issue_cx        <= cx1;
      issue_cy        <= cy1;
      issue_width     <= pass1_width;
      issue_height    <= pass1_height;
      issue_slot      <= slot1;
      issue_shift     <= pass1_shift;
      issue_enable    <= pass1_enable;
      issue_first_col <= first_col1;
      issue_last_col  <= last_col1;
      issue_first_row <= first_row1;
      issue_last_row  <= last_row1;
    end else if (decide2) begin
      issue_valid     <= ready2_early;
      issue_pass      <= 1'b1;
      issue_cx        <= cx2;
      issue_cy        <= cy2;
      issue_width     <= pass2_width;
      issue_height    <= pass2_height;
      issue_slot      <= slot2;
      issue_shift     <= pass2_shift;
      issue_enable    <= pass2_enable;
      issue_first_col <= first_col2;
      issue_last_col  <= last_col2;
      issue_first_row <= first_row2;
      issue_last_row  <= last_row2;
    end
  end

  // Pass one position and release
  // Once the last block of a block row has read its window, the rows below
  // the next window are free for the input. The next frame's rows follow on
  // in the ring, so the row number and slot simply move on by two.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame1   <= 3'd0;
      cx1      <= 8'd0;
      cy1      <= 12'd0;
      row1     <= 8'd0;
      slot1    <= 4'd0;
      release1 <= 8'd0;
    end else if (go1) begin
      if (last_col1) begin
        cx1      <= 8'd0;
        row1     <= row1 + 8'd2;
        slot1    <= (slot1 >= 4'd10) ? slot1 - 4'd10 : slot1 + 4'd2;
        release1 <= last_row1 ? row1 + 8'd2 : (first_row1 ? row1 : row1 - 8'd1);
        if (last_row1) begin
          cy1    <= 12'd0;
          frame1 <= frame1 + 3'd1;
        end else begin
          cy1 <= cy1 + 12'd2;
        end
      end else begin
        cx1 <= cx1 + 8'd2;
      end
    end
  end

  // Pass two position and release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame2    <= 3'd0;
      cx2       <= 8'd0;
      cy2       <= 12'd0;
      row2      <= 8'd0;
      slot2     <= 4'd0;
      sequence2 <= 8'd0;
      release2  <= 8'd0;
    end else if (go2) begin
      if (last_col2) begin
        cx2       <= 8'd0;
        row2      <= row2 + 8'd2;
        slot2     <= (slot2 >= 4'd10) ? slot2 - 4'd10 : slot2 + 4'd2;
        sequence2 <= sequence2 + 8'd1;
        release2  <= last_row2 ? row2 + 8'd2 : (first_row2 ? row2 : row2 - 8'd1);
        if (last_row2) begin
          cy2    <= 12'd0;
          frame2 <= frame2 + 3'd1;
        end else begin
          cy2 <= cy2 + 12'd2;
        end
      end else begin
        cx2 <= cx2 + 8'd2;
      end
    end
  end

  // Invariants
  // A pass never runs ahead of the frames that the input has started, and
  // pass two never overtakes pass one.
  assert property (@(posedge clk) disable iff (!rst_n) !go1 || frame1_live);
  assert property (@(posedge clk) disable iff (!rst_n) !go2 || frame2_live);
  assert property (@(posedge clk) disable iff (!rst_n) !(go1 && go2));
  assert property (@(posedge clk) disable iff (!rst_n) (frame1 - frame2) <= 3'd4);

endmodule
