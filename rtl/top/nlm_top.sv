// NLM speckle filter top level
//
// The input fills pass one's line buffer, and the scheduler gives pass one and
// pass two a block slot in turn. Each block's window goes to the four tiles
// on the column bus, and its chain words come back on the return bus to be
// normalized and averaged. Pass one's result rows fill pass two's line
// buffer, and pass two's rows are held in the row memory and in pass two's
// ring until the output stream reads them in raster order.
module nlm_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // Resets
  logic reset_n;
  logic preset_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  reset_sync u_preset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (preset_n)
  );

  // Registers and configuration transfer
  logic [8:0]  staged_width;
  logic [12:0] staged_height;
  logic [3:0]  staged_shift1;
  logic [3:0]  staged_shift2;
  logic        staged_en1;
  logic        staged_en2;
  logic        commit;
  logic        committed;
  logic        busy;
  logic        loaded_status;
  logic        cfg_loaded;
  logic [8:0]  cfg_width;
  logic [12:0] cfg_height;
  logic [3:0]  cfg_shift1;
  logic [3:0]  cfg_shift2;
  logic        cfg_en1;
  logic        cfg_en2;
  logic        format_report;
  logic        format_seen;

  apb_regs u_apb_regs (
    .pclk          (pclk),
    .presetn       (preset_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .staged_width  (staged_width),
    .staged_height (staged_height),
    .staged_shift1 (staged_shift1),
    .staged_shift2 (staged_shift2),
    .staged_en1    (staged_en1),
    .staged_en2    (staged_en2),
    .commit        (commit),
    .committed     (committed),
    .busy          (busy),
    .loaded        (loaded_status),
    .format_report (format_report),
    .format_seen   (format_seen)
  );

  cfg_sync u_cfg_sync (
    .pclk          (pclk),
    .presetn       (preset_n),
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_n         (reset_n),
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

  // Frame table
  logic        frame_start;
  logic [1:0]  frame_start_index;
  logic [31:0] frame_start_descriptor;
  logic [2:0]  frames_in;
  logic [2:0]  frames_out;
  logic [1:0]  table_index [3];
  logic [31:0] descriptor [3];

  frame_table u_frame_table (
    .clk              (clk),
    .scan_en          (scan_en),
    .write            (frame_start),
    .write_index      (frame_start_index),
    .write_descriptor (frame_start_descriptor),
    .read_index       (table_index),
    .read_descriptor  (descriptor)
  );

  // Input
  logic [7:0]  rows_in;
  logic [7:0]  release1;
  logic        input_write;
  logic [2:0]  input_memory;
  logic [7:0]  input_address;
  logic [31:0] input_data;
  logic [31:0] input_mask;
  logic [4:0]  phase;

  stream_in u_stream_in (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .phase            (phase),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tuser     (s_axis_tuser),
    .cfg_loaded       (cfg_loaded),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_shift1       (cfg_shift1),
    .cfg_shift2       (cfg_shift2),
    .cfg_en1          (cfg_en1),
    .cfg_en2          (cfg_en2),
    .frame_start      (frame_start),
    .frame_index      (frame_start_index),
    .frame_descriptor (frame_start_descriptor),
    .frames_in        (frames_in),
    .frames_out       (frames_out),
    .release1         (release1),
    .rows_in          (rows_in),
    .write_enable     (input_write),
    .write_memory     (input_memory),
    .write_address    (input_address),
    .write_data       (input_data),
    .write_mask       (input_mask),
    .format_report    (format_report),
    .format_seen      (format_seen)
  );

  // Scheduler
  logic [7:0]  rows_mid;
  logic [7:0]  ring_row;
  logic [8:0]  ring_column;
  logic [7:0]  out_sequence;
  logic [1:0]  out_kind;
  logic [8:0]  out_column;
  logic [2:0]  slot_index;
  logic [7:0]  pass2_next_cx;
  logic        issue_valid;
  logic        issue_pass;
  logic [7:0]  issue_cx;
  logic [11:0] issue_cy;
  logic [8:0]  issue_width;
  logic [12:0] issue_height;
  logic [3:0]  issue_slot;
  logic [3:0]  issue_shift;
  logic        issue_enable;
  logic        issue_first_col;
  logic        issue_last_col;
  logic        issue_first_row;
  logic        issue_last_row;

  scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (reset_n),
    .frames_in       (frames_in),
    .pass1_frame     (table_index[0]),
    .pass2_frame     (table_index[1]),
    .pass1_width     (descriptor[0][8:0]),
    .pass1_height    (descriptor[0][21:9]),
    .pass1_shift     (descriptor[0][25:22]),
    .pass1_enable    (descriptor[0][30]),
    .pass2_width     (descriptor[1][8:0]),
    .pass2_height    (descriptor[1][21:9]),
    .pass2_shift     (descriptor[1][29:26]),
    .pass2_enable    (descriptor[1][31]),
    .rows_in         (rows_in),
    .rows_mid        (rows_mid),
    .ring_row        (ring_row),
    .ring_column     (ring_column),
    .out_sequence    (out_sequence),
    .out_kind        (out_kind),
    .out_column      (out_column),
    .release1        (release1),
    .pass2_next_cx   (pass2_next_cx),
    .phase           (phase),
    .slot_index      (slot_index),
    .issue_valid     (issue_valid),
    .issue_pass      (issue_pass),
    .issue_cx        (issue_cx),
    .issue_cy        (issue_cy),
    .issue_width     (issue_width),
    .issue_height    (issue_height),
    .issue_slot      (issue_slot),
    .issue_shift     (issue_shift),
    .issue_enable    (issue_enable),
    .issue_first_col (issue_first_col),
    .issue_last_col  (issue_last_col),
    .issue_first_row (issue_first_row),
    .issue_last_row  (issue_last_row)
  );

  // Column feeder
  logic         feed1_read;
  logic         feed2_read;
  logic [7:0]   feed_address;
  logic [95:0]  line1_data;
  logic [95:0]  line2_data;
  logic [125:0] col_data [5];
  logic         col_valid [5];
  logic         col_first [5];
  logic [3:0]   col_shift [5];
  logic [71:0]  centre;

  column_feeder u_column_feeder (
    .clk          (clk),
    .rst_n        (reset_n),
    .phase        (phase),
    .issue_valid  (issue_valid),
    .issue_pass   (issue_pass),
    .issue_cx     (issue_cx),
    .issue_cy     (issue_cy),
    .issue_width  (issue_width),
    .issue_height (issue_height),
    .issue_slot   (issue_slot),
    .issue_shift  (issue_shift),
    .issue_enable (issue_enable),
    .read1_enable (feed1_read),
    .read2_enable (feed2_read),
    .read_address (feed_address),
    .read1_data   (line1_data),
    .read2_data   (line2_data),
    .col_data     (col_data[0]),
    .col_valid    (col_valid[0]),
    .col_first    (col_first[0]),
    .col_shift    (col_shift[0]),
    .centre       (centre)
  );

  // Pass one's line buffer
  line_buffer u_line1 (
    .clk           (clk),
    .read_enable   (feed1_read),
    .read_address  (feed_address),
    .write_enable  (input_write ? input_memory : 3'd0),
    .write_address (input_address),
    .write_data    ({3{input_data}}),
    .write_mask    ({3{input_mask}}),
    .read_data     (line1_data)
  );

  // Pass two's line buffer
  logic [2:0]  ring_write;
  logic [7:0]  ring_address;
  logic [95:0] ring_write_data;
  logic [95:0] ring_write_mask;
  logic        out_row_read;
  logic        out_ring_read;
  logic [7:0]  out_address;

  line_buffer u_line2 (
    .clk           (clk),
    .read_enable   (feed2_read || out_ring_read),
    .read_address  (feed2_read ? feed_address : out_address),
    .write_enable  (ring_write),
    .write_address (ring_address),
    .write_data    (ring_write_data),
    .write_mask    (ring_write_mask),
    .read_data     (line2_data)
  );

  // Row memory
  logic        row_enable;
  logic        row_write;
  logic [7:0]  row_address;
  logic [31:0] row_write_data;
  logic [31:0] row_write_mask;
  logic [31:0] row_macro_data;
  logic [31:0] row_data;

  sram_256x32 u_row_memory (
    .clk        (clk),
    .enable     (row_enable || out_row_read),
    .write      (row_write),
    .address    (row_enable ? row_address : out_address),
    .write_data (row_write_data),
    .write_mask (row_write_mask),
    .read_data  (row_macro_data)
  );

  always_ff @(posedge clk)
    row_data <= row_macro_data;

  // Blocks in flight
  logic        norm_valid;
  logic        norm_enable;
  logic [71:0] norm_centre;
  logic        late_valid;
  logic [7:0]  late_cx;
  logic        late_first_col;
  logic        late_last_col;
  logic        late_first_row;
  logic        late_last_row;
  logic [3:0]  late_slot;

  block_tags u_block_tags (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .phase           (phase),
    .slot_index      (slot_index),
    .issue_valid     (issue_valid),
    .issue_enable    (issue_enable),
    .issue_cx        (issue_cx),
    .issue_first_col (issue_first_col),
    .issue_last_col  (issue_last_col),
    .issue_first_row (issue_first_row),
    .issue_last_row  (issue_last_row),
    .issue_slot      (issue_slot),
    .centre          (centre),
    .norm_valid      (norm_valid),
    .norm_enable     (norm_enable),
    .norm_centre     (norm_centre),
    .late_valid      (late_valid),
    .late_cx         (late_cx),
    .late_first_col  (late_first_col),
    .late_last_col   (late_last_col),
    .late_first_row  (late_first_row),
    .late_last_row   (late_last_row),
    .late_slot       (late_slot)
  );

  // Tiles
  // The column bus and the chain run west to east through the four tiles.
  // The chain result turns round in the loop-back register and comes back
  // on the return bus to the capture register at the west end.
  logic [47:0] chain [5];
  logic [47:0] ret [5];
  logic [47:0] loop_back;
  logic [47:0] capture;
  logic [3:0]  tile_scan [5];

  assign chain[0]     = 48'd0;
  assign tile_scan[0] = scan_in[3:0];

  nlm_tile u_tile0 (
    .clk            (clk),
    .rst_n          (reset_n),
    .tile_id        (2'd0),
    .col_in_data    (col_data[0]),
    .col_in_valid   (col_valid[0]),
    .col_in_first   (col_first[0]),
    .col_in_shift   (col_shift[0]),
    .col_out_data   (col_data[1]),
    .col_out_valid  (col_valid[1]),
    .col_out_first  (col_first[1]),
    .col_out_shift  (col_shift[1]),
    .chain_in_data  (chain[0]),
    .chain_out_data (chain[1]),
    .ret_in_data    (ret[1]),
    .ret_out_data   (ret[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (tile_scan[0]),
    .scan_out       (tile_scan[1])
  );

  nlm_tile u_tile1 (
    .clk            (clk),
    .rst_n          (reset_n),
    .tile_id        (2'd1),
    .col_in_data    (col_data[1]),
    .col_in_valid   (col_valid[1]),
    .col_in_first   (col_first[1]),
    .col_in_shift   (col_shift[1]),
    .col_out_data   (col_data[2]),
    .col_out_valid  (col_valid[2]),
    .col_out_first  (col_first[2]),
    .col_out_shift  (col_shift[2]),
    .chain_in_data  (chain[1]),
    .chain_out_data (chain[2]),
    .ret_in_data    (ret[2]),
    .ret_out_data   (ret[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (tile_scan[1]),
    .scan_out       (tile_scan[2])
  );

  nlm_tile u_tile2 (
    .clk            (clk),
    .rst_n          (reset_n),
    .tile_id        (2'd2),
    .col_in_data    (col_data[2]),
    .col_in_valid   (col_valid[2]),
    .col_in_first   (col_first[2]),
    .col_in_shift   (col_shift[2]),
    .col_out_data   (col_data[3]),
    .col_out_valid  (col_valid[3]),
    .col_out_first  (col_first[3]),
    .col_out_shift  (col_shift[3]),
    .chain_in_data  (chain[2]),
    .chain_out_data (chain[3]),
    .ret_in_data    (ret[3]),
    .ret_out_data   (ret[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (tile_scan[2]),
    .scan_out       (tile_scan[3])
  );

  nlm_tile u_tile3 (
    .clk            (clk),
    .rst_n          (reset_n),
    .tile_id        (2'd3),
    .col_in_data    (col_data[3]),
    .col_in_valid   (col_valid[3]),
    .col_in_first   (col_first[3]),
    .col_in_shift   (col_shift[3]),
    .col_out_data   (col_data[4]),
    .col_out_valid  (col_valid[4]),
    .col_out_first  (col_first[4]),
    .col_out_shift  (col_shift[4]),
    .chain_in_data  (chain[3]),
    .chain_out_data (chain[4]),
    .ret_in_data    (ret[4]),
    .ret_out_data   (ret[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (tile_scan[3]),
    .scan_out       (tile_scan[4])
  );

  always_ff @(posedge clk)
    loop_back <= chain[4];

  assign ret[4] = loop_back;

  always_ff @(posedge clk)
    capture <= ret[0];

  assign scan_out = {1'b0, tile_scan[4]};

  // Normalizer and overlap average
  logic [7:0] restored;
  logic [7:0] landed_sequence;
  logic [8:0] landed_cx;

  normalizer u_normalizer (
    .clk          (clk),
    .phase        (phase),
    .capture      (capture),
    .block_valid  (norm_valid),
    .block_enable (norm_enable),
    .block_centre (norm_centre),
    .restored     (restored)
  );

  overlap_average u_overlap_average (
    .clk             (clk),
    .rst_n           (reset_n),
    .phase           (phase),
    .restored        (restored),
    .late_valid      (late_valid),
    .late_cx         (late_cx),
    .late_first_col  (late_first_col),
    .late_last_col   (late_last_col),
    .late_first_row  (late_first_row),
    .late_last_row   (late_last_row),
    .late_slot       (late_slot),
    .pass2_next_cx   (pass2_next_cx),
    .row_enable      (row_enable),
    .row_write       (row_write),
    .row_address     (row_address),
    .row_write_data  (row_write_data),
    .row_write_mask  (row_write_mask),
    .row_read_data   (row_data),
    .ring_write      (ring_write),
    .ring_address    (ring_address),
    .ring_write_data (ring_write_data),
    .ring_write_mask (ring_write_mask),
    .rows_mid        (rows_mid),
    .landed_sequence (landed_sequence),
    .landed_cx       (landed_cx)
  );

  // Output
  stream_out u_stream_out (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .phase           (phase),
    .frames_in       (frames_in),
    .frames_out      (frames_out),
    .frame_index     (table_index[2]),
    .frame_width     (descriptor[2][8:0]),
    .frame_height    (descriptor[2][21:9]),
    .landed_sequence (landed_sequence),
    .landed_cx       (landed_cx),
    .row_enable      (out_row_read),
    .ring_enable     (out_ring_read),
    .read_address    (out_address),
    .row_read_data   (row_data),
    .ring_read_data  (line2_data),
    .ring_row        (ring_row),
    .ring_column     (ring_column),
    .out_sequence    (out_sequence),
    .out_kind        (out_kind),
    .out_column      (out_column),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser)
  );

endmodule
