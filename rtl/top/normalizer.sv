// Normalizer
//
// Each cycle one chain word leaves the capture register, and we add the
// centre term wmax * a_p to form N_p and D. The restored pixel
// floor((2N + D) / 2D) then comes out of a restoring divider with one quotient
// bit per stage, ten cycles after the capture. A disabled pass divides
// 2a + 1 by 2, which gives a_p back unchanged.
module normalizer (
  input  logic        clk,
  input  logic [4:0]  phase,
  input  logic [47:0] capture,
  input  logic        block_valid,
  input  logic        block_enable,
  input  logic [71:0] block_centre,
  output logic [7:0]  restored
);

  // Block of the pixels now in the capture register
  logic [71:0] centre;
  logic        enable;

  always_ff @(posedge clk)
    if (phase == 5'd8 || phase == 5'd17) begin
      centre <= block_centre;
      enable <= block_valid && block_enable;
    end

  logic [3:0] pixel;

  assign pixel = (phase >= 5'd9) ? 4'(phase - 5'd9) : phase[3:0];

  // Centre term
  // The product wmax * a_p gets a cycle of its own, and the next cycle forms
  // the dividend 2N + D and the divisor 2D.
  logic [7:0]  reference;
  logic [3:0]  next_pixel;
  logic [22:0] weighted;
  logic [17:0] product;
  logic [14:0] denominator;

  // The reference pixel is picked a cycle early, so the multiplier starts
  // straight from flops.
  assign next_pixel = (pixel == 4'd8) ? 4'd0 : pixel + 4'd1;

  always_ff @(posedge clk)
    if (phase == 5'd8 || phase == 5'd17)
      reference <= block_centre[7:0];
    else
      reference <= centre[8 * next_pixel +: 8];

  always_ff @(posedge clk) begin
    if (enable) begin
      weighted    <= capture[47:25];
      product     <= {8'd0, capture[9:0]} * {10'd0, reference};
      denominator <= capture[24:10] + {5'd0, capture[9:0]};
    end else begin
      weighted    <= {15'd0, reference};
      product     <= 18'd0;
      denominator <= 15'd1;
    end
  end

  logic [23:0] remainder [9];
  logic [15:0] divisor [9];
  logic [7:0]  quotient [9];

  always_ff @(posedge clk) begin
    remainder[8] <= {weighted, 1'b0} + {5'd0, product, 1'b0} + {9'd0, denominator};
    divisor[8]   <= {denominator, 1'b0};
    quotient[8]  <= 8'd0;
  end

  // Divider, quotient bit b in stage b
  for (genvar b = 7; b >= 0; b--) begin : g_stage
    logic [24:0] trial;
    logic        fits;

    assign trial = {1'b0, remainder[b + 1]} - (25'(divisor[b + 1]) << b);
    assign fits  = !trial[24];

    always_ff @(posedge clk) begin
      remainder[b] <= fits ? trial[23:0] : remainder[b + 1];
      divisor[b]   <= divisor[b + 1];
      quotient[b]  <= quotient[b + 1] | (8'(fits) << b);
    end
  end

  assign restored = quotient[0];

endmodule
