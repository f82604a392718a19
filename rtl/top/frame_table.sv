// Descriptors of the frames in flight, one entry per frame from input to output
module frame_table (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [1:0]  write_index,
  input  logic [31:0] write_descriptor,
  input  logic [1:0]  read_index [3],
  output logic [31:0] read_descriptor [3]
);

  logic [31:0] entry [4];

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (write && write_index == e),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [31:0] value;

    always_ff @(posedge entry_clk)
      value <= write_descriptor;

    assign entry[e] = value;
  end

  for (genvar r = 0; r < 3; r++) begin : g_read
    assign read_descriptor[r] = entry[read_index[r]];
  end

endmodule
