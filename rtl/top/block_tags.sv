// Blocks in flight, one entry per slot for the eight slots a block needs to
// get from its issue to its last write
module block_tags (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [4:0]  phase,
  input  logic [2:0]  slot_index,

  // Block of the current slot and its reference pixels
  input  logic        issue_valid,
  input  logic        issue_enable,
  input  logic [7:0]  issue_cx,
  input  logic        issue_first_col,
  input  logic        issue_last_col,
  input  logic        issue_first_row,
  input  logic        issue_last_row,
  input  logic [3:0]  issue_slot,
  input  logic [71:0] centre,

  // Normalizer port, four slots back
  output logic        norm_valid,
  output logic        norm_enable,
  output logic [71:0] norm_centre,

  // Overlap port, five slots back
  output logic        late_valid,
  output logic [7:0]  late_cx,
  output logic        late_first_col,
  output logic        late_last_col,
  output logic        late_first_row,
  output logic        late_last_row,
  output logic [3:0]  late_slot
);

  logic [88:0] entry [8];
  logic [7:0]  valid;
  logic        write;

  assign write = phase == 5'd8 || phase == 5'd17;

  // The valid bits have a reset, so that no stale entry is taken for a block
  // after rst_n.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid <= 8'd0;
    else if (write)
      valid[slot_index] <= issue_valid;

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (write && slot_index == e),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [88:0] value;

    always_ff @(posedge entry_clk)
      value <= {issue_slot, issue_last_row, issue_first_row, issue_last_col, issue_first_col,
                issue_cx, issue_enable, centre};

    assign entry[e] = value;
  end

  logic [88:0] norm_entry;
  logic [88:0] late_entry;

  assign norm_entry = entry[slot_index - 3'd4];
  assign late_entry = entry[slot_index - 3'd5];

  assign norm_centre = norm_entry[71:0];
  assign norm_valid  = valid[slot_index - 3'd4];
  assign norm_enable = norm_entry[72];

  assign late_valid     = valid[slot_index - 3'd5];
  assign late_cx        = late_entry[80:73];
  assign late_first_col = late_entry[81];
  assign late_last_col  = late_entry[82];
  assign late_first_row = late_entry[83];
  assign late_last_row  = late_entry[84];
  assign late_slot      = late_entry[88:85];

endmodule
