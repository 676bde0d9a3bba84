// Lane arithmetic: four tap products, their sum and the bias.
module dwc_slice_lane (
  input  logic                    product_clk,    // gated, stage 4
  input  logic                    sum_clk,        // gated, stage 5
  input  logic [3:0][7:0]         operands,
  input  logic [3:0][7:0]         weights,
  input  logic signed [31:0]      bias,
  output logic signed [31:0]      accumulator
);

  // PRODUCTS IN PAIRS
  logic signed [16:0] pair_low;
  logic signed [16:0] pair_high;

  always_ff @(posedge product_clk) begin
    pair_low <= $signed(operands[0]) * $signed(weights[0]) + $signed(operands[1]) * $signed(weights[1]);
    pair_high <= $signed(operands[2]) * $signed(weights[2]) + $signed(operands[3]) * $signed(weights[3]);
  end

  // SUM AND BIAS
  // The sum wraps at 32 bits.
  always_ff @(posedge sum_clk) begin
    accumulator <= bias + 32'(pair_low) + 32'(pair_high);
  end

endmodule
