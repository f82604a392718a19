// Window bank of the tile
//
// A bank holds the seven column beats of one block, pixel and reciprocal
// fields as they come on the column bus. Every load shifts the bank by one
// column, so after the seven beats of a block window column c sits in entry c.
// The bank clock runs only on loads, and the bank holds its window while the
// lanes read it.
module window (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  load,
  input  logic [6:0][17:0]      column,
  output logic [6:0][6:0][17:0] columns
);

  logic bank_clk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    columns[5:0] <= columns[6:1];
    columns[6] <= column;
  end

endmodule
