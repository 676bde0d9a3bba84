// Lane arithmetic: four tap products, their sum and the wrap that the bias gives it.
module dwc_slice_lane (
  input  logic                    product_clk,    // gated, stage 4
  input  logic                    sum_clk,        // gated, stage 5
  input  logic [3:0][7:0]         operands,
  input  logic [3:0][7:0]         weights,
  input  logic signed [31:0]      bias,
  output logic signed [17:0]      tap_sum,        // without the bias
  output logic [1:0]              bias_wrap       // {below, above} the INT32 range with the bias
);

  // PRODUCTS IN PAIRS
  logic signed [16:0] pair_low;
  logic signed [16:0] pair_high;

  always_ff @(posedge product_clk) begin
    pair_low <= $signed(operands[0]) * $signed(weights[0]) + $signed(operands[1]) * $signed(weights[1]);
    pair_high <= $signed(operands[2]) * $signed(weights[2]) + $signed(operands[3]) * $signed(weights[3]);
  end

  // SUM AND WRAP
  // The bias itself is scaled once a slot. The lane keeps only the sum of
  // its taps and whether adding the bias wraps the 32-bit accumulator.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] biased;   // only the two top bits are read
  /* verilator lint_on UNUSEDSIGNAL */

  assign biased = 33'(bias) + 33'(pair_low) + 33'(pair_high);

  always_ff @(posedge sum_clk) begin
    tap_sum <= 18'(pair_low) + 18'(pair_high);
    bias_wrap <= {biased[32:31] == 2'b10, biased[32:31] == 2'b01};
  end

endmodule
