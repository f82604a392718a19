// Input stream into pass one's line buffer
//
// A beat with tuser opens a frame when the configuration is loaded and a
// frame table entry is free, and the frame then takes exactly H*W/8 beats.
// Accepted beats wait in a two-entry queue and are written one pixel a cycle
// into the ring slot of their row, in the eleven cycles of each period in
// which pass one does not read. A row is written only once pass one has
// released the row twelve rows back, which shares its slot. Every beat of a
// frame is also checked against the frame's own row length, and a break is
// reported to the APB side by a four-phase handshake.
module stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [4:0]  phase,

  // Input stream
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  // Configuration
  input  logic        cfg_loaded,
  input  logic [8:0]  cfg_width,
  input  logic [12:0] cfg_height,
  input  logic [3:0]  cfg_shift1,
  input  logic [3:0]  cfg_shift2,
  input  logic        cfg_en1,
  input  logic        cfg_en2,

  // Frame table
  output logic        frame_start,
  output logic [1:0]  frame_index,
  output logic [31:0] frame_descriptor,
  output logic [2:0]  frames_in,
  input  logic [2:0]  frames_out,

  // Ring progress
  input  logic [7:0]  release1,
  output logic [7:0]  rows_in,

  // Line buffer write
  output logic        write_enable,
  output logic [2:0]  write_memory,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic [31:0] write_mask,

  // Format error report
  output logic        format_report,
  input  logic        format_seen
);

  // Frame counting at the accept side
  logic        in_frame;
  logic [4:0]  beat;
  logic [4:0]  last_beat;
  logic [12:0] row;
  logic [12:0] last_row;
  logic [1:0]  count;
  logic        space;
  logic        entry_free;
  logic        accept;
  logic        opens;
  logic        keeps;
  logic        row_end;
  logic        at_last_beat;
  logic        at_last_row;

  assign space      = count != 2'd2;
  assign entry_free = (frames_in - frames_out) != 3'd4;

  // Inside a frame tuser is data. Between frames the input is ready only
  // while a frame table entry is free, whether or not the beat carries tuser,
  // so that s_axis_tready comes from flops alone and no input reaches it
  // (placed, the tuser to tready path missed setup between its port budgets).
  // A beat without tuser taken between frames is dropped.
  assign s_axis_tready = cfg_loaded && space && (in_frame || entry_free);

  assign accept  = s_axis_tvalid && s_axis_tready;
  assign opens   = accept && !in_frame && s_axis_tuser;
  assign keeps   = accept && (in_frame || s_axis_tuser);
  assign row_end = in_frame ? at_last_beat : cfg_width[8:3] == 6'd1;

  assign frame_start      = opens;
  assign frame_index      = frames_in[1:0];
  assign frame_descriptor = {cfg_en2, cfg_en1, cfg_shift2, cfg_shift1, cfg_height, cfg_width};

  // The end-of-row and end-of-frame flags are kept in flops for the next
  // beat, so that s_axis_tvalid only steers a few muxes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame     <= 1'b0;
      beat         <= 5'd0;
      last_beat    <= 5'd0;
      row          <= 13'd0;
      last_row     <= 13'd0;
      at_last_beat <= 1'b0;
      at_last_row  <= 1'b0;
      frames_in    <= 3'd0;
    end else if (opens) begin
      frames_in    <= frames_in + 3'd1;
      in_frame     <= 1'b1;
      last_beat    <= 5'(cfg_width[8:3] - 6'd1);
      last_row     <= cfg_height - 13'd1;
      at_last_row  <= 1'b0;
      if (cfg_width[8:3] == 6'd1) begin
        beat         <= 5'd0;
        row          <= 13'd1;
        at_last_beat <= 1'b1;
      end else begin
        beat         <= 5'd1;
        row          <= 13'd0;
        at_last_beat <= cfg_width[8:3] == 6'd2;
      end
    end else if (accept && in_frame) begin
      if (at_last_beat) begin
        beat         <= 5'd0;
        row          <= row + 13'd1;
        at_last_beat <= last_beat == 5'd0;
        at_last_row  <= row + 13'd1 == last_row;
        if (at_last_row)
          in_frame <= 1'b0;
      end else begin
        beat         <= beat + 5'd1;
        at_last_beat <= beat + 5'd1 == last_beat;
      end
    end
  end

  // Beat queue
  logic [64:0] queue [2];
  logic        head;
  logic        tail;
  logic        pop;

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic entry_clk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (keeps && tail == e),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [64:0] value;

    always_ff @(posedge entry_clk)
      value <= {row_end, s_axis_tdata};

    assign queue[e] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= 1'b0;
      tail  <= 1'b0;
      count <= 2'd0;
    end else begin
      if (keeps)
        tail <= !tail;
      if (pop)
        head <= !head;
      count <= count + {1'b0, keeps} - {1'b0, pop};
    end
  end

  // Pixel writes
  // The slot counter runs with the global row number, so that row y of every
  // frame lands in slot (base + y) mod 12.
  logic [2:0]  pixel;
  logic [4:0]  column_beat;
  logic [3:0]  slot;
  logic        write_cycle;
  logic        row_free;
  logic [7:0]  slot_gap;
  logic [64:0] current;
  logic [7:0]  value;

  assign current     = queue[head];
  assign write_cycle = phase >= 5'd8 || phase == 5'd0;
  assign slot_gap    = release1 + 8'd12 - rows_in;
  assign row_free    = slot_gap != 8'd0 && slot_gap < 8'd128;
  assign write_enable = write_cycle && count != 2'd0 && row_free;
  assign pop          = write_enable && pixel == 3'd7;

  assign value         = current[8 * pixel +: 8];
  assign write_memory  = {slot[3:2] == 2'd2, slot[3:2] == 2'd1, slot[3:2] == 2'd0};
  assign write_address = {column_beat, pixel};
  assign write_data    = {4{value}};
  assign write_mask    = 32'hff << {slot[1:0], 3'b000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel       <= 3'd0;
      column_beat <= 5'd0;
      slot        <= 4'd0;
      rows_in     <= 8'd0;
    end else if (write_enable) begin
      pixel <= pixel + 3'd1;
      if (pixel == 3'd7) begin
        if (current[64]) begin
          column_beat <= 5'd0;
          rows_in     <= rows_in + 8'd1;
          slot        <= (slot == 4'd11) ? 4'd0 : slot + 4'd1;
        end else begin
          column_beat <= column_beat + 5'd1;
        end
      end
    end
  end

  // Format check
  // tlast must mark exactly the last beat of each row, and tuser only the
  // first beat of the frame. The frame is still counted by its descriptor.
  logic format_break;
  logic format_pending;
  logic report_acknowledge;
  logic report_raise;

  assign format_break = keeps && (s_axis_tlast != row_end || (in_frame && s_axis_tuser));

  sync_2ff u_seen_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (format_seen),
    .q     (report_acknowledge)
  );

  // A break found while the handshake is busy waits in format_pending and
  // raises the report again once the acknowledge has fallen.
  assign report_raise = !format_report && !report_acknowledge && (format_break || format_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      format_report  <= 1'b0;
      format_pending <= 1'b0;
    end else begin
      if (report_raise)
        format_report <= 1'b1;
      else if (report_acknowledge)
        format_report <= 1'b0;

      if (format_break && (format_report || report_acknowledge))
        format_pending <= 1'b1;
      else if (report_raise)
        format_pending <= 1'b0;
    end
  end

  // Invariants
  assert property (@(posedge clk) disable iff (!rst_n) count <= 2'd2);
  assert property (@(posedge clk) disable iff (!rst_n) !opens || entry_free);

endmodule
