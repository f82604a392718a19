// Ring of twelve rows in three memories, four rows of one column per word
module line_buffer (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic [2:0]  write_enable,
  input  logic [7:0]  write_address,
  input  logic [95:0] write_data,
  input  logic [95:0] write_mask,
  output logic [95:0] read_data
);

  logic [7:0]  address;
  logic [95:0] macro_data;

  assign address = (write_enable != 3'd0) ? write_address : read_address;

  for (genvar m = 0; m < 3; m++) begin : g_memory
    sram_256x32 u_sram (
      .clk        (clk),
      .enable     (read_enable || write_enable[m]),
      .write      (write_enable[m]),
      .address    (address),
      .write_data (write_data[32 * m +: 32]),
      .write_mask (write_mask[32 * m +: 32]),
      .read_data  (macro_data[32 * m +: 32])
    );
  end

  // Read data arrives late in the cycle, so it goes straight into flops
  // placed at the macro pins.
  always_ff @(posedge clk)
    read_data <= macro_data;

endmodule
