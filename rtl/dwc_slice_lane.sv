// Lane arithmetic: four tap products, their sum and the bias.
module dwc_slice_lane (
  input  logic                    product_clk,    // gated, stage 4
  input  logic                    sum_clk,        // gated, stage 5
  input  logic [3:0][7:0]         operands,
  input  logic [3:0][7:0]         weights,
  input  logic signed [31:0]      bias,
  output logic signed [31:0]      accumulator
);

  // PRODUCTS
  logic [3:0][15:0] products;

  always_ff @(posedge product_clk) begin
    for (int tap = 0; tap < 4; tap++) begin
      products[tap] <= $signed(operands[tap]) * $signed(weights[tap]);
    end
  end

  // SUM AND BIAS
  // The sum wraps at 32 bits.
  always_ff @(posedge sum_clk) begin
    accumulator <= bias
      + 32'($signed(products[0]))
      + 32'($signed(products[1]))
      + 32'($signed(products[2]))
      + 32'($signed(products[3]));
  end

endmodule
