// Column feeder
//
// In cycles 1 to 7 of its slot a block reads one column of its 7x7
// window from all three memories of its pass's line buffer. Two cycles later
// the seven rows of the window are picked out of the twelve ring rows, with
// the frame edges clamped, and one more cycle adds the reciprocal of every
// pixel, so beat c of the block reaches u_tile0 in cycle c + 5 of the slot.
// The 3x3 centre of the window is kept for the normalizer.
module column_feeder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4:0]   phase,

  // Block of the current slot
  input  logic         issue_valid,
  input  logic         issue_pass,
  input  logic [7:0]   issue_cx,
  input  logic [11:0]  issue_cy,
  input  logic [8:0]   issue_width,
  input  logic [12:0]  issue_height,
  input  logic [3:0]   issue_slot,
  input  logic [3:0]   issue_shift,
  input  logic         issue_enable,

  // Line buffer reads
  output logic         read1_enable,
  output logic         read2_enable,
  output logic [7:0]   read_address,
  input  logic [95:0]  read1_data,
  input  logic [95:0]  read2_data,

  // Column bus into u_tile0
  output logic [125:0] col_data,
  output logic         col_valid,
  output logic         col_first,
  output logic [3:0]   col_shift,

  // Reference pixels, valid in cycle 8 of the slot
  output logic [71:0]  centre
);

  // Reciprocal table
  typedef logic [9:0] recip_table_t [256];

  function automatic recip_table_t build_recip();
    recip_table_t t;
    for (int b = 0; b < 256; b++) begin
      int d;
      d = (b == 0) ? 1 : b;
      t[b] = 10'((2046 + d) / (2 * d));
    end
    return t;
  endfunction

  localparam recip_table_t RECIP = build_recip();

  // Read stage
  // The address of each beat is worked out a cycle ahead and read from a
  // flop, so the macro pins see no logic. Beat c is read in cycle c + 1 of
  // the slot.
  logic [3:0]        beat;
  logic              request;
  logic signed [9:0] column;
  logic [7:0]        clamped;

  assign beat    = issue_pass ? 4'(phase - 5'd9) : phase[3:0];
  assign request = issue_valid && beat <= 4'd6;
  assign column  = $signed({2'b00, issue_cx}) - 10'sd3 + $signed({6'd0, beat});

  always_comb begin
    if (column < 0)
      clamped = 8'd0;
    else if (column > $signed({1'b0, issue_width}) - 10'sd1)
      clamped = 8'(issue_width - 9'd1);
    else
      clamped = column[7:0];
  end

  logic       read_valid;
  logic       read_pass;
  logic [2:0] read_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_enable <= 1'b0;
      read2_enable <= 1'b0;
      read_address <= 8'd0;
    end else begin
      read1_enable <= request && !issue_pass;
      read2_enable <= request && issue_pass;
      read_address <= request ? clamped : 8'd0;
    end
  end

  // Beat tags on their way to the data flops
  logic       macro_valid;
  logic       macro_pass;
  logic [2:0] macro_beat;
  logic       data_valid;
  logic       data_pass;
  logic [2:0] data_beat;

  assign read_valid = read1_enable || read2_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pass   <= 1'b0;
      read_beat   <= 3'd0;
      macro_valid <= 1'b0;
      macro_pass  <= 1'b0;
      macro_beat  <= 3'd0;
      data_valid  <= 1'b0;
      data_pass   <= 1'b0;
      data_beat   <= 3'd0;
    end else begin
      read_pass   <= issue_pass;
      read_beat   <= beat[2:0];
      macro_valid <= read_valid;
      macro_pass  <= read_pass;
      macro_beat  <= read_beat;
      data_valid  <= macro_valid;
      data_pass   <= macro_pass;
      data_beat   <= macro_beat;
    end
  end

  // Ring slots of the seven window rows, held for the slot
  logic [3:0] row_slot [7];
  logic [3:0] block_shift;
  logic       block_enable;
  logic       slot_start;

  assign slot_start = phase == 5'd0 || phase == 5'd9;

  always_ff @(posedge clk) begin
    if (slot_start) begin
      for (int m = 0; m < 7; m++) begin
        int row;
        int offset;
        int slot;
        row = int'(issue_cy) + m - 3;
        if (row < 0)
          offset = -int'(issue_cy);
        else if (row > int'(issue_height) - 1)
          offset = int'(issue_height) - 1 - int'(issue_cy);
        else
          offset = m - 3;
        slot = int'(issue_slot) + offset;
        if (slot < 0)
          slot = slot + 12;
        else if (slot > 11)
          slot = slot - 12;
        row_slot[m] <= 4'(slot);
      end
      block_shift  <= issue_shift;
      block_enable <= issue_enable;
    end
  end

  // Row select stage
  logic [95:0] ring;
  logic [7:0]  select_pixel [7];
  logic        select_valid;
  logic        select_first;
  logic [2:0]  select_beat;
  logic [3:0]  select_shift;
  logic        select_enable;

  assign ring = data_pass ? read2_data : read1_data;

  always_ff @(posedge clk)
    for (int m = 0; m < 7; m++)
      select_pixel[m] <= ring[8 * row_slot[m] +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid  <= 1'b0;
      select_first  <= 1'b0;
      select_beat   <= 3'd0;
      select_shift  <= 4'd0;
      select_enable <= 1'b0;
    end else begin
      select_valid  <= data_valid;
      select_first  <= data_valid && data_beat == 3'd0;
      select_beat   <= data_beat;
      select_shift  <= block_shift;
      select_enable <= block_enable;
    end
  end

  // Reciprocal stage and column bus register
  // A disabled pass still reads its window for the reference pixels, but the
  // tiles see no block and add zero.
  logic [125:0] beat_data;

  always_comb
    for (int m = 0; m < 7; m++)
      beat_data[18 * m +: 18] = {RECIP[select_pixel[m]], select_pixel[m]};

  always_ff @(posedge clk)
    col_data <= beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      col_first <= 1'b0;
      col_shift <= 4'd0;
    end else begin
      col_valid <= select_valid && select_enable;
      col_first <= select_first && select_enable;
      col_shift <= select_first ? select_shift : 4'd0;
    end
  end

  // Reference pixels
  // Beats 2 to 4 carry the block's three columns, rows 2 to 4 of the window.
  logic [47:0] centre_columns;

  always_ff @(posedge clk)
    if (select_valid && select_beat == 3'd2)
      centre_columns[23:0] <= {select_pixel[4], select_pixel[3], select_pixel[2]};
    else if (select_valid && select_beat == 3'd3)
      centre_columns[47:24] <= {select_pixel[4], select_pixel[3], select_pixel[2]};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      centre[8 * (3 * i)     +: 8] = centre_columns[8 * i +: 8];
      centre[8 * (3 * i + 1) +: 8] = centre_columns[24 + 8 * i +: 8];
      centre[8 * (3 * i + 2) +: 8] = select_pixel[2 + i];
    end
  end

endmodule
