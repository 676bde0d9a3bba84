// Requantize of one lane: scale, rounding shift and saturation to INT8.
module dwc_slice_requantize (
  input  logic                    product_clk,    // gated, stage 6
  input  logic                    round_clk,      // gated, stage 7
  input  logic                    pixel_clk,      // gated, stage 8
  input  logic signed [31:0]      accumulator,
  input  logic [15:0]             scale,          // stage 6
  input  logic [4:0]              round_shift,    // stage 7
  input  logic [4:0]              final_shift,    // stage 8
  input  logic                    live,           // stage 8
  output logic [7:0]              pixel
);

  // SCALE
  // The 32 x 16 product is split at scale bit 8 and joined in the next
  // stage, because the whole product does not fit a cycle with margin.
  logic signed [39:0] product_high;
  logic signed [39:0] product_low;

  always_ff @(posedge product_clk) begin
    product_high <= accumulator * $signed({1'b0, scale[15:8]});
    product_low <= accumulator * $signed({1'b0, scale[7:0]});
  end

  // ROUND
  logic [47:0] round_bit;
  logic [47:0] rounded;

  always_comb begin
    round_bit = '0;
    if (round_shift != '0) begin
      round_bit[6'(round_shift) - 6'd1] = 1'b1;
    end
  end

  always_ff @(posedge round_clk) begin
    rounded <= {product_high, 8'd0} + 48'(product_low) + round_bit;
  end

  // SHIFT AND SATURATE
  logic signed [47:0] shifted;
  logic               in_range;

  assign shifted = $signed(rounded) >>> final_shift;
  assign in_range = shifted[47:7] == '0 || shifted[47:7] == '1;

  always_ff @(posedge pixel_clk) begin
    if (!live) begin
      pixel <= '0;
    end else if (in_range) begin
      pixel <= shifted[7:0];
    end else begin
      pixel <= shifted[47] ? 8'h80 : 8'h7f;
    end
  end

endmodule
