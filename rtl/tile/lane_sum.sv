// Lane sum of the tile
//
// The weighted pixels of the six lanes are added once a cycle, one pixel of a
// block at a time. The weight sum and the largest weight change only once a
// block, so they are formed in two steps from the held lane weights and then
// held for the nine pixels. Outside the nine pixels of a block every field is
// zero, which makes an empty slot add nothing to the chain.
module lane_sum (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load_pairs,
  input  logic             load_totals,
  input  logic             sum_active,
  input  logic             totals_active,
  input  logic [5:0][9:0]  weights,
  input  logic [5:0][17:0] products,
  output logic [20:0]      weighted_sum,
  output logic [12:0]      weight_sum,
  output logic [9:0]       largest_weight
);

  function automatic logic [9:0] larger(logic [9:0] first, logic [9:0] second);
    return (first > second) ? first : second;
  endfunction

  // Weight pairs
  logic             pairs_clk;
  logic [2:0][10:0] pair_sum;
  logic [2:0][9:0]  pair_largest;

  clock_gate u_pairs_gate (
    .clk     (clk),
    .enable  (load_pairs),
    .scan_en (scan_en),
    .gclk    (pairs_clk)
  );

  always_ff @(posedge pairs_clk) begin
    for (int pair = 0; pair < 3; pair++) begin
      pair_sum[pair] <= 11'(weights[2 * pair]) + 11'(weights[2 * pair + 1]);
      pair_largest[pair] <= larger(weights[2 * pair], weights[2 * pair + 1]);
    end
  end

  // Block totals
  logic        totals_clk;
  logic [12:0] block_weight_sum;
  logic [9:0]  block_largest;

  clock_gate u_totals_gate (
    .clk     (clk),
    .enable  (load_totals),
    .scan_en (scan_en),
    .gclk    (totals_clk)
  );

  always_ff @(posedge totals_clk) begin
    block_weight_sum <= 13'(pair_sum[0]) + 13'(pair_sum[1]) + 13'(pair_sum[2]);
    block_largest <= larger(larger(pair_largest[0], pair_largest[1]), pair_largest[2]);
  end

  assign weight_sum = block_weight_sum & {13{totals_active}};
  assign largest_weight = block_largest & {10{totals_active}};

  // Weighted sum for one pixel
  always_ff @(posedge clk) begin
    if (sum_active) begin
      weighted_sum <= 21'(products[0]) + 21'(products[1]) + 21'(products[2])
                    + 21'(products[3]) + 21'(products[4]) + 21'(products[5]);
    end else begin
      weighted_sum <= '0;
    end
  end

endmodule
