// Lane weight store of a slice and the slot parameters that follow each word down the lanes.
module dwc_slice_weight_store
  import dwc_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  // STORE WRITE
  input  logic                write,
  input  logic [3:0]          write_slot,
  input  entry_t              write_entry,

  // SLOT START
  input  logic                copy,             // emit of word 0 in stage 2
  input  logic [3:0]          copy_slot,
  input  logic [7:3]          stage_first,      // word 0 of a slot in stage 3 to 7

  // PARAMETERS BY STAGE
  output logic [2:0]          crossbar_pattern, // stage 3
  output logic [3:0][7:0]     lane_weights,     // stage 4
  output logic signed [31:0]  lane_bias,        // stage 5
  output logic [15:0]         requant_scale,    // stage 6
  output logic [31:0]         offset_low,       // stage 7, bias times scale plus rounding term
  output logic [2:0][15:0]    offset_high,      // stage 7, the same by {below, above, no} wrap
  output logic [1:0]          coarse_shift,     // stage 7
  output logic [2:0]          final_shift,      // stage 8
  output logic [8:3]          stage_live
);

  // STORE
  entry_t store [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_entry
    logic   entry_clk;
    entry_t entry;

    dwc_clock_gate u_gate (
      .clk(clk),
      .enable(write && write_slot == 4'(slot)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_entry;
    end

    assign store[slot] = entry;
  end

  // STAGE GATES
  logic [8:3] stage_load;
  logic [8:3] stage_clk;

  assign stage_load = {stage_first, copy};

  for (genvar stage = 3; stage <= 8; stage++) begin : g_stage
    dwc_clock_gate u_gate (
      .clk(clk),
      .enable(stage_load[stage]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // COPY AT SLOT START
  // The whole entry is taken in the window stage, so that the top may write
  // it again from the cycle after the emit while the slot still runs.
  entry_t slot_entry;

  always_ff @(posedge stage_clk[3]) begin
    slot_entry <= store[copy_slot];
  end

  assign crossbar_pattern = slot_entry.pattern;

  // STAGE 4
  logic signed [31:0] bias_4;
  logic [15:0]        scale_4;
  logic [4:0]         shift_4;
  logic               live_4;

  always_ff @(posedge stage_clk[4]) begin
    lane_weights <= {slot_entry.w3, slot_entry.w2, slot_entry.w1, slot_entry.w0};
    bias_4 <= slot_entry.bias;
    scale_4 <= slot_entry.scale;
    shift_4 <= slot_entry.shift;
    live_4 <= slot_entry.live;
  end

  // STAGE 5
  logic [15:0] scale_5;
  logic [4:0]  shift_5;
  logic        live_5;

  always_ff @(posedge stage_clk[5]) begin
    lane_bias <= bias_4;
    scale_5 <= scale_4;
    shift_5 <= shift_4;
    live_5 <= live_4;
  end

  // STAGE 6
  // The bias is scaled here once a slot, in two halves like the lanes.
  logic signed [39:0] bias_scaled_high;
  logic signed [39:0] bias_scaled_low;
  logic [4:0]         shift_6;
  logic               live_6;

  always_ff @(posedge stage_clk[6]) begin
    requant_scale <= scale_5;
    bias_scaled_high <= lane_bias * $signed({1'b0, scale_5[15:8]});
    bias_scaled_low <= lane_bias * $signed({1'b0, scale_5[7:0]});
    shift_6 <= shift_5;
    live_6 <= live_5;
  end

  // STAGE 7
  // The offset holds the scaled bias and the rounding term. A lane whose
  // accumulator wrapped takes the upper half that is moved by the scale.
  logic [47:0] round_bit;
  logic [47:0] offset;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] offset_above;    // only the upper 16 bits are read
  logic [47:0] offset_below;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]  shift_7;
  logic        live_7;

  always_comb begin
    round_bit = '0;
    if (shift_6 != '0) begin
      round_bit[6'(shift_6) - 6'd1] = 1'b1;
    end
  end

  assign offset = (48'(bias_scaled_high) << 8) + 48'(bias_scaled_low) + round_bit;
  assign offset_above = (48'(bias_scaled_high) << 8) + 48'(bias_scaled_low) + round_bit - {requant_scale, 32'd0};
  assign offset_below = (48'(bias_scaled_high) << 8) + 48'(bias_scaled_low) + round_bit + {requant_scale, 32'd0};

  always_ff @(posedge stage_clk[7]) begin
    offset_low <= offset[31:0];
    offset_high <= {offset_below[47:32], offset_above[47:32], offset[47:32]};
    shift_7 <= shift_6;
    live_7 <= live_6;
  end

  assign coarse_shift = shift_7[4:3];

  // STAGE 8
  logic live_8;

  always_ff @(posedge stage_clk[8]) begin
    final_shift <= shift_7[2:0];
    live_8 <= live_7;
  end

  assign stage_live = {live_8, live_7, live_6, live_5, live_4, slot_entry.live};

endmodule
