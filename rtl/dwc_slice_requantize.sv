// Requantize of one lane: scale, rounding shift and saturation to INT8.
module dwc_slice_requantize (
  input  logic                    product_clk,    // gated, stage 6
  input  logic                    round_clk,      // gated, stage 7
  input  logic                    pixel_clk,      // gated, stage 8
  input  logic signed [17:0]      tap_sum,
  input  logic [1:0]              bias_wrap,
  input  logic [15:0]             scale,          // stage 6
  input  logic [31:0]             offset_low,     // stage 7, scaled bias and rounding term
  input  logic [2:0][15:0]        offset_high,    // stage 7, by {below, above, no} wrap
  input  logic [1:0]              coarse_shift,   // stage 7, whole bytes
  input  logic [2:0]              final_shift,    // stage 8, within the byte
  input  logic                    live,           // stage 8
  output logic [7:0]              pixel
);

  // SCALE
  // The product is split at scale bit 8 and joined in the next stage, so
  // that each half fits the cycle with margin.
  logic signed [25:0] product_high;
  logic signed [25:0] product_low;
  logic [1:0]         wrap;

  always_ff @(posedge product_clk) begin
    product_high <= tap_sum * $signed({1'b0, scale[15:8]});
    product_low <= tap_sum * $signed({1'b0, scale[7:0]});
    wrap <= bias_wrap;
  end

  // ROUND AND COARSE SHIFT
  // A wrap of the accumulator moves the scaled bias by the scale times 2^32,
  // which only its upper 16 bits see. The shift by whole bytes happens here,
  // so that only 16 bits and two flags go on to the last stage.
  logic [15:0] offset_top;
  logic [47:0] rounded;
  logic [3:0]  upper_same;
  logic [15:0] coarse_window;

  always_comb begin
    case (wrap)
      2'b01: offset_top = offset_high[1];
      2'b10: offset_top = offset_high[2];
      default: offset_top = offset_high[0];
    endcase
  end

  assign rounded = {offset_top, offset_low} + (48'(product_high) << 8) + 48'(product_low);
  assign coarse_window = rounded[{1'b0, coarse_shift, 3'd0} +: 16];

  for (genvar bytes = 0; bytes < 4; bytes++) begin : g_upper
    assign upper_same[bytes] = rounded[47:15 + 8*bytes] == '0 || rounded[47:15 + 8*bytes] == '1;
  end

  logic [15:0] window_bits;
  logic        window_fits;
  logic        negative;

  always_ff @(posedge round_clk) begin
    window_bits <= coarse_window;
    window_fits <= upper_same[coarse_shift];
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
