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
    .scan_en(scan_en),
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
  localparam int PIXELS = WORD_BITS / 8;
  localparam int OUT_STAGE = SLICE_LATENCY - 1;

  logic       read_2;
  logic [7:0] addr_2;
  logic [OUT_STAGE:2] emit_stage;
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
      emit_stage <= {emit_stage[OUT_STAGE-1:2], emit_q};
      first_stage <= {first_stage[6:3], copy};
      pix_valid <= emit_stage[OUT_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    addr_2 <= addr_q;
  end

  // WINDOW
  logic [2:0][PIXELS+1:0][7:0] window;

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
  logic [8:3] lane_stage;       // a cycle of the lanes in each stage

  assign lane_enable = {lane_stage[8], lane_stage[7:3] & stage_live[7:3]};

  for (genvar stage = 3; stage <= 8; stage++) begin : g_lane_gate
    dwc_clock_gate u_gate (
      .clk(clk),
      .enable(lane_enable[stage]),
      .test_enable(scan_en),
      .gated_clk(lane_clk[stage])
    );
  end

  // CROSSBAR
  logic [2:0][LANES+1:0][7:0] lane_window;
  logic [LANES-1:0][3:0][7:0] operands;

  dwc_slice_crossbar u_crossbar (
    .clk(lane_clk[3]),
    .pattern(crossbar_pattern),
    .window(lane_window),
    .operands(operands)
  );

  // LANES
  // With 8 lanes each lane gives one pixel of the centre word. Fewer lanes
  // work through the slot row LANES pixels a cycle (NARROW LANES below).
  lanes_in_range: assert property (@(posedge clk) LANES >= 6 && LANES <= PIXELS);

  logic [LANES-1:0][7:0] lane_pixels;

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
      .pixel(lane_pixels[lane])
    );
  end

  // NARROW LANES
  // The lanes take LANES pixels of a slot row a cycle, from lane 0 at the
  // start of every slot, so a word takes them one or two cycles. The emit
  // keeps the next word of the slot beside the window, and the lanes read
  // both at their offset. The top leaves the cycle after an emit free where
  // the word needs a second lane cycle.
  if (LANES < PIXELS) begin : g_narrow
    // LOOK-AHEAD
    // Pixel 0 of the next word is already the window's right column.
    logic [2:0][PIXELS-2:0][7:0] ahead;
    logic [2:0][2*PIXELS:0][7:0] span;
    logic                        ahead_valid;

    assign ahead_valid = read_2 && addr_2[3:0] != '0;

    always_ff @(posedge clk) begin
      if (emit_stage[2]) begin
        for (int row = 0; row < 3; row++) begin
          for (int column = 1; column < PIXELS; column++) begin
            ahead[row][column - 1] <= ahead_valid ? row_data[row][8*column +: 8] : '0;
          end
        end
      end
    end

    always_comb begin
      for (int row = 0; row < 3; row++) begin
        span[row] = {ahead[row], window[row]};
      end
    end

    // LANE CURSOR
    // A word that ends its slot (no read, or a read of word 0) sends the
    // lanes back to pixel 0.
    logic [2:0] offset;             // where the lanes start in the next word
    logic [4:0] reach;
    logic [2:0] next_offset;
    logic       lane_3;
    logic       second_3;
    logic [2:0] offset_3;
    logic [4:0] reach_3;
    logic       repeat_due;

    assign reach = 5'(offset) + 5'(LANES);
    assign reach_3 = 5'(offset_3) + 5'(LANES);
    assign repeat_due = lane_3 && !second_3 && reach_3 < 5'(PIXELS);

    always_comb begin
      if (!ahead_valid) begin
        next_offset = '0;
      end else if (reach < 5'(PIXELS)) begin
        next_offset = 3'(reach + 5'(LANES) - 5'(PIXELS));
      end else begin
        next_offset = 3'(reach - 5'(PIXELS));
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        offset <= '0;
        lane_3 <= 1'b0;
      end else begin
        if (emit_stage[2]) begin
          offset <= next_offset;
        end
        lane_3 <= emit_stage[2] || repeat_due;
      end
    end

    always_ff @(posedge clk) begin
      if (emit_stage[2]) begin
        offset_3 <= offset;
        second_3 <= 1'b0;
      end else if (repeat_due) begin
        offset_3 <= 3'(reach_3);
        second_3 <= 1'b1;
      end
    end

    second_cycle_free: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                                        !(emit_stage[2] && repeat_due));

    always_comb begin
      for (int row = 0; row < 3; row++) begin
        for (int column = 0; column < LANES + 2; column++) begin
          lane_window[row][column] = span[row][5'(offset_3) + 5'(column)];
        end
      end
    end

    // LANE CYCLES BY STAGE
    logic [9:4]      valid_pipe;
    logic [9:4]      second_pipe;
    logic [9:4][2:0] offset_pipe;

    assign lane_stage = {valid_pipe[8:4], lane_3};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid_pipe <= '0;
      end else begin
        valid_pipe <= {valid_pipe[8:4], lane_3};
      end
    end

    always_ff @(posedge clk) begin
      second_pipe <= {second_pipe[8:4], second_3};
      offset_pipe <= {offset_pipe[8:4], offset_3};
    end

    // OUTPUT PACKING
    // Lane pixels past the end of the word belong to the next word of the
    // slot and wait in carry. After the last word of a slot they are never
    // read, because the next word starts at lane 0. A word completed by its
    // first lane cycle waits one cycle in hold, so that every word leaves
    // SLICE_LATENCY cycles after its emit.
    logic [PIXELS-1:0][7:0] merged;
    logic [PIXELS-1:0][7:0] crossing;
    logic [PIXELS-1:0][7:0] carry;
    logic [PIXELS-1:0][7:0] hold;
    logic                   word_done;

    assign word_done = second_pipe[9] || 5'(offset_pipe[9]) + 5'(LANES) >= 5'(PIXELS);

    always_comb begin
      for (int column = 0; column < PIXELS; column++) begin
        merged[column] = carry[column];
        crossing[column] = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (5'(offset_pipe[9]) + 5'(lane) == 5'(column)) begin
            merged[column] = lane_pixels[lane];
          end
          if (5'(offset_pipe[9]) + 5'(lane) == 5'(column + PIXELS)) begin
            crossing[column] = lane_pixels[lane];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (valid_pipe[9]) begin
        carry <= word_done ? crossing : merged;
      end
      if (valid_pipe[9] && word_done && !second_pipe[9]) begin
        hold <= merged;
      end
      if (emit_stage[OUT_STAGE]) begin
        pix_data <= valid_pipe[9] && second_pipe[9] ? merged : hold;
      end
    end
  end else begin : g_full
    assign lane_window = window;
    assign lane_stage = emit_stage[8:3];
    assign pix_data = lane_pixels;
  end

  // SCAN
  // Chains are stitched in the layout flow.
  assign scan_out = '0;

endmodule
