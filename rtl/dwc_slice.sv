// Convolution slice: line buffers, window, pattern crossbar, lanes and requantize.
module dwc_slice
  import dwc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,            // synchronous, from a top register

  // LINE-BUFFER FILL
  input  logic                    fill_valid,
  input  logic [1:0]              fill_bank,
  input  logic [7:0]              fill_addr,
  input  logic [WORD_BITS-1:0]    fill_data,

  // COMMAND
  input  logic                    cmd_read,
  input  logic [7:0]              cmd_addr,
  input  logic [5:0]              cmd_banks,
  input  logic [2:0]              cmd_rows,
  input  logic                    cmd_emit,
  input  logic                    cmd_desc_valid,
  input  logic [3:0]              cmd_desc_slot,
  input  logic [ENTRY_BITS-1:0]   cmd_desc_data,

  // RESULTS
  output logic                    pix_valid,
  output logic [WORD_BITS-1:0]    pix_data,

  // TEST
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    test_mode,        // no reset synchronizer in the slice
  input  logic [SLICE_CHAINS-1:0] scan_in,          // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out
);

  // INPUT REGISTERS
  logic                   reset_n;
  logic                   fill_valid_q;
  logic [1:0]             fill_bank_q;
  logic [7:0]             fill_addr_q;
  logic [WORD_BITS-1:0]   fill_data_q;
  logic                   read_q;
  logic [7:0]             addr_q;
  logic [5:0]             banks_q;
  logic [2:0]             rows_q;
  logic                   emit_q;
  logic                   desc_valid_q;
  logic [3:0]             desc_slot_q;
  logic [ENTRY_BITS-1:0]  desc_data_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_valid_q <= 1'b0;
      read_q <= 1'b0;
      emit_q <= 1'b0;
      desc_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
      read_q <= cmd_read;
      emit_q <= cmd_emit;
      desc_valid_q <= cmd_desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_bank_q <= fill_bank;
    fill_addr_q <= fill_addr;
    fill_data_q <= fill_data;
    addr_q <= cmd_addr;
    banks_q <= cmd_banks;
    rows_q <= cmd_rows;
    desc_slot_q <= cmd_desc_slot;
    desc_data_q <= cmd_desc_data;
  end

  // LINE BUFFERS
  logic [2:0][WORD_BITS-1:0] row_data;

  dwc_slice_line_buffer u_line_buffer (
    .clk(clk),
    .rst_n(reset_n),
    .fill_valid(fill_valid_q),
    .fill_bank(fill_bank_q),
    .fill_addr(fill_addr_q),
    .fill_data(fill_data_q),
    .read(read_q),
    .read_addr(addr_q),
    .read_banks(banks_q),
    .read_rows(rows_q),
    .row_data(row_data)
  );

  // EMIT PIPELINE
  // Stage k is the cycle in which the logic of that stage works on a word,
  // counted from the command at the pins in stage 0.
  logic       read_2;
  logic [7:0] addr_2;
  logic [8:2] emit_stage;
  logic [7:3] first_stage;
  logic       centre_first;
  logic [3:0] centre_slot;
  logic       copy;

  assign copy = emit_stage[2] && centre_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_2 <= 1'b0;
      emit_stage <= '0;
      first_stage <= '0;
      pix_valid <= 1'b0;
    end else begin
      read_2 <= read_q;
      emit_stage <= {emit_stage[7:2], emit_q};
      first_stage <= {first_stage[6:3], copy};
      pix_valid <= emit_stage[8];
    end
  end

  always_ff @(posedge clk) begin
    addr_2 <= addr_q;
  end

  // WINDOW
  logic [2:0][LANES+1:0][7:0] window;

  dwc_slice_window u_window (
    .clk(clk),
    .scan_en(scan_en),
    .read(read_2),
    .read_addr(addr_2),
    .row_data(row_data),
    .emit(emit_stage[2]),
    .centre_slot(centre_slot),
    .centre_first(centre_first),
    .window(window)
  );

  // LANE WEIGHT STORE
  logic [2:0]         crossbar_pattern;
  logic [3:0][7:0]    lane_weights;
  logic signed [31:0] lane_bias;
  logic [15:0]        requant_scale;
  logic [31:0]        offset_low;
  logic [2:0][15:0]   offset_high;
  logic [1:0]         coarse_shift;
  logic [2:0]         final_shift;
  logic [8:3]         stage_live;

  dwc_slice_weight_store u_weight_store (
    .clk(clk),
    .scan_en(scan_en),
    .write(desc_valid_q),
    .write_slot(desc_slot_q),
    .write_entry(desc_data_q),
    .copy(copy),
    .copy_slot(centre_slot),
    .stage_first(first_stage),
    .crossbar_pattern(crossbar_pattern),
    .lane_weights(lane_weights),
    .lane_bias(lane_bias),
    .requant_scale(requant_scale),
    .offset_low(offset_low),
    .offset_high(offset_high),
    .coarse_shift(coarse_shift),
    .final_shift(final_shift),
    .stage_live(stage_live)
  );

  // LANE STAGE GATES
  // Each gate clocks the registers at the end of its stage. Stages 3 to 7
  // stay still for an empty slot, whose pixels leave as zero.
  logic [8:3] lane_enable;
  logic [8:3] lane_clk;

  assign lane_enable = {emit_stage[8], emit_stage[7:3] & stage_live[7:3]};

  for (genvar stage = 3; stage <= 8; stage++) begin : g_lane_gate
    dwc_clock_gate u_gate (
      .clk(clk),
      .enable(lane_enable[stage]),
      .test_enable(scan_en),
      .gated_clk(lane_clk[stage])
    );
  end

  // CROSSBAR
  logic [LANES-1:0][3:0][7:0] operands;

  dwc_slice_crossbar u_crossbar (
    .clk(lane_clk[3]),
    .pattern(crossbar_pattern),
    .window(window),
    .operands(operands)
  );

  // LANES
  // Each lane gives one pixel of the centre word. Fewer lanes than pixels
  // would need a look-ahead word and output packing, which are not built.
  lanes_per_word: assert property (@(posedge clk) LANES == WORD_BITS / 8);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [17:0] tap_sum;
    logic [1:0]         bias_wrap;

    dwc_slice_lane u_lane (
      .product_clk(lane_clk[4]),
      .sum_clk(lane_clk[5]),
      .operands(operands[lane]),
      .weights(lane_weights),
      .bias(lane_bias),
      .tap_sum(tap_sum),
      .bias_wrap(bias_wrap)
    );

    dwc_slice_requantize u_requantize (
      .product_clk(lane_clk[6]),
      .round_clk(lane_clk[7]),
      .pixel_clk(lane_clk[8]),
      .tap_sum(tap_sum),
      .bias_wrap(bias_wrap),
      .scale(requant_scale),
      .offset_low(offset_low),
      .offset_high(offset_high),
      .coarse_shift(coarse_shift),
      .final_shift(final_shift),
      .live(stage_live[8]),
      .pixel(pix_data[8*lane +: 8])
    );
  end

  // SCAN
  // Chains are stitched in the layout flow.
  assign scan_out = '0;

endmodule
