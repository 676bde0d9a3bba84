// Requantize of one lane: scale, rounding shift and saturation to INT8.
module dwc_slice_requantize (
  input  logic                    product_clk,    // gated, stage 6
  input  logic                    round_clk,      // gated, stage 7
  input  logic                    pixel_clk,      // gated, stage 8
  input  logic signed [31:0]      accumulator,
  input  logic [15:0]             scale,          // stage 6
  input  logic [4:0]              round_shift,    // stage 7
  input  logic [2:0]              final_shift,    // stage 8, within the byte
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

  // ROUND AND COARSE SHIFT
  // The shift by whole bytes happens here, so that only 16 bits of the
  // product and two flags go on to the last stage.
  logic [47:0] round_bit;
  logic [47:0] rounded;
  logic [1:0]  coarse;
  logic [3:0]  upper_same;
  logic [15:0] coarse_window;

  always_comb begin
    round_bit = '0;
    if (round_shift != '0) begin
      round_bit[6'(round_shift) - 6'd1] = 1'b1;
    end
  end

  assign rounded = {product_high, 8'd0} + 48'(product_low) + round_bit;
  assign coarse = round_shift[4:3];
  assign coarse_window = rounded[{1'b0, coarse, 3'd0} +: 16];

  for (genvar bytes = 0; bytes < 4; bytes++) begin : g_upper
    assign upper_same[bytes] = rounded[47:15 + 8*bytes] == '0 || rounded[47:15 + 8*bytes] == '1;
  end

  logic [15:0] window_bits;
  logic        window_fits;
  logic        negative;

  always_ff @(posedge round_clk) begin
    window_bits <= coarse_window;
    window_fits <= upper_same[coarse];
    negative <= rounded[47];
  end

  // FINE SHIFT AND SATURATE
  logic signed [15:0] shifted;
  logic               in_range;

  assign shifted = $signed(window_bits) >>> final_shift;
  assign in_range = window_fits && (shifted[15:7] == '0 || shifted[15:7] == '1);

  always_ff @(posedge pixel_clk) begin
    if (!live) begin
      pixel <= '0;
    end else if (in_range) begin
      pixel <= shifted[7:0];
    end else begin
      pixel <= negative ? 8'h80 : 8'h7f;
    end
  end

endmodule
