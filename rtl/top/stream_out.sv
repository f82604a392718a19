// Output stream
//
// The output rows are read back in raster order, eight pixels to a beat: odd
// rows from the held byte of the row memory and even rows, with the last row
// of a frame, from pass two's line buffer. A beat starts only once pass two
// has written all its pixels and a place in the two-entry output queue is
// reserved for it, so the reads never wait on m_axis_tready. Our position in
// the rows is what frees the held bytes and ring slots for new results.
module stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [4:0]  phase,

  // Frame table
  input  logic [2:0]  frames_in,
  output logic [2:0]  frames_out,
  output logic [1:0]  frame_index,
  input  logic [8:0]  frame_width,
  input  logic [12:0] frame_height,

  // Pass two's progress
  input  logic [7:0]  landed_sequence,
  input  logic [8:0]  landed_cx,

  // Reads
  output logic        row_enable,
  output logic        ring_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] row_read_data,
  input  logic [95:0] ring_read_data,

  // Position
  output logic [7:0]  ring_row,
  output logic [8:0]  ring_column,
  output logic [7:0]  out_sequence,
  output logic [1:0]  out_kind,
  output logic [8:0]  out_column,

  // Output stream
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser
);

  localparam logic [1:0] HELD = 2'd0;
  localparam logic [1:0] EVEN = 2'd1;
  localparam logic [1:0] LAST = 2'd2;

  // Row position
  logic [12:0] row;
  logic [1:0]  kind;
  logic [7:0]  sequence_number;
  logic [3:0]  ring_slot;
  logic [4:0]  beat;
  logic [2:0]  pixel;
  logic        busy;

  assign frame_index  = frames_out[1:0];
  assign out_sequence = sequence_number;
  assign out_kind     = kind;
  assign out_column   = {1'b0, beat, 3'b000};
  assign ring_column  = (kind == HELD) ? 9'd0 : {1'b0, beat, 3'b000};

  // Beat start
  // A beat needs the block that finishes its last pixel, which is the block
  // at the next even column, or the frame's last block at the right edge.
  logic       frame_live;
  logic [8:0] beat_end;
  logic [8:0] needed_cx;
  logic [7:0] landed_gap;
  logic       written;
  logic [1:0] queued;
  logic [1:0] reserved;
  logic       room;
  logic       start;
  logic       last_beat;

  assign frame_live = frames_in != frames_out;
  assign beat_end   = {beat, 3'b000} + 9'd8;
  assign needed_cx  = (beat_end > frame_width - 9'd2) ? frame_width - 9'd2 : beat_end;
  assign landed_gap = landed_sequence - sequence_number;
  assign written    = (landed_gap != 8'd0 && landed_gap < 8'd128) ||
                      (landed_gap == 8'd0 && landed_cx > needed_cx);
  assign room       = ({1'b0, queued} + {1'b0, reserved}) < 3'd2;
  assign start      = !busy && frame_live && written && room;
  assign last_beat  = {beat, 3'b000} + 9'd8 == frame_width;

  // Read cycles: held bytes in 1 5 6 10 14 15, ring in 3 4 5 6 7
  logic held_cycle;
  logic ring_cycle;
  logic read;

  assign held_cycle = phase == 5'd1 || phase == 5'd5 || phase == 5'd6 ||
                      phase == 5'd10 || phase == 5'd14 || phase == 5'd15;
  assign ring_cycle = phase >= 5'd3 && phase <= 5'd7;
  assign read       = busy && ((kind == HELD) ? held_cycle : ring_cycle);

  assign row_enable   = read && kind == HELD;
  assign ring_enable  = read && kind != HELD;
  assign read_address = read ? {beat, pixel} : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row             <= 13'd0;
      kind            <= EVEN;
      sequence_number <= 8'd0;
      ring_row        <= 8'd255;
      ring_slot       <= 4'd11;
      beat            <= 5'd0;
      pixel           <= 3'd0;
      busy            <= 1'b0;
      frames_out      <= 3'd0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (read) begin
      pixel <= pixel + 3'd1;
      if (pixel == 3'd7) begin
        busy <= 1'b0;
        beat <= beat + 5'd1;
        if (last_beat) begin
          beat <= 5'd0;
          case (kind)
            HELD: begin
              row  <= row + 13'd1;
              kind <= EVEN;
            end
            EVEN: begin
              if (row == frame_height - 13'd2) begin
                row       <= row + 13'd1;
                kind      <= LAST;
                ring_row  <= ring_row + 8'd2;
                ring_slot <= (ring_slot >= 4'd10) ? ring_slot - 4'd10 : ring_slot + 4'd2;
              end else if (row == 13'd0) begin
                // Row 2 sits in the slot just above row 0
                row             <= row + 13'd1;
                kind            <= HELD;
                sequence_number <= sequence_number + 8'd1;
                ring_row        <= ring_row + 8'd1;
                ring_slot       <= (ring_slot == 4'd11) ? 4'd0 : ring_slot + 4'd1;
              end else begin
                row             <= row + 13'd1;
                kind            <= HELD;
                sequence_number <= sequence_number + 8'd1;
                ring_row        <= ring_row + 8'd2;
                ring_slot       <= (ring_slot >= 4'd10) ? ring_slot - 4'd10 : ring_slot + 4'd2;
              end
            end
            default: begin
              // Row H-1 ends the frame, and the next frame's row 0 sits in
              // the slot just above it.
              row             <= 13'd0;
              kind            <= EVEN;
              sequence_number <= sequence_number + 8'd1;
              ring_row        <= ring_row + 8'd1;
              ring_slot       <= (ring_slot == 4'd11) ? 4'd0 : ring_slot + 4'd1;
              frames_out      <= frames_out + 3'd1;
            end
          endcase
        end
      end
    end
  end

  // Read data, two cycles after the read
  logic       read1;
  logic       read2;
  logic       held1;
  logic       held2;
  logic [2:0] pixel1;
  logic [2:0] pixel2;
  logic [3:0] slot1;
  logic [3:0] slot2;
  logic       done1;
  logic       done2;
  logic       user1;
  logic       user2;
  logic       last1;
  logic       last2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1 <= 1'b0;
      read2 <= 1'b0;
    end else begin
      read1 <= read;
      read2 <= read1;
    end
  end

  always_ff @(posedge clk) begin
    held1  <= kind == HELD;
    pixel1 <= pixel;
    slot1  <= ring_slot;
    done1  <= pixel == 3'd7;
    user1  <= row == 13'd0 && beat == 5'd0;
    last1  <= last_beat;
    held2  <= held1;
    pixel2 <= pixel1;
    slot2  <= slot1;
    done2  <= done1;
    user2  <= user1;
    last2  <= last1;
  end

  logic [7:0]  value;
  logic [55:0] assembly;
  logic        push;

  assign value = held2 ? row_read_data[25:18] : ring_read_data[8 * slot2 +: 8];
  assign push  = read2 && done2;

  always_ff @(posedge clk)
    for (int b = 0; b < 7; b++)
      if (read2 && !done2 && pixel2 == b)
        assembly[8 * b +: 8] <= value;

  // Reservations: a beat holds its place from its start until its push
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reserved <= 2'd0;
    else
      reserved <= reserved + 2'(start) - 2'(push);
  end

  // Output queue
  logic [65:0] queue [2];
  logic        head;
  logic        tail;
  logic        pop;

  assign pop = m_axis_tvalid && m_axis_tready;

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic entry_clk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (push && tail == e),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [65:0] beat_value;

    always_ff @(posedge entry_clk)
      beat_value <= {user2, last2, value, assembly};

    assign queue[e] = beat_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head   <= 1'b0;
      tail   <= 1'b0;
      queued <= 2'd0;
    end else begin
      if (push)
        tail <= !tail;
      if (pop)
        head <= !head;
      queued <= queued + 2'(push) - 2'(pop);
    end
  end

  assign m_axis_tvalid = queued != 2'd0;
  assign m_axis_tdata  = queue[head][63:0];
  // The queue entries have no reset, so the flags are gated to stay known
  // while the queue is empty after a reset.
  assign m_axis_tlast  = m_axis_tvalid && queue[head][64];
  assign m_axis_tuser  = m_axis_tvalid && queue[head][65];

  // Invariants
  // The reservation is the credit for the queue, so a push always finds room.
  assert property (@(posedge clk) disable iff (!rst_n) !push || queued != 2'd2 || pop);
  assert property (@(posedge clk) disable iff (!rst_n) queued <= 2'd2);
  assert property (@(posedge clk) disable iff (!rst_n) {1'b0, queued} + {1'b0, reserved} <= 3'd2);

endmodule
