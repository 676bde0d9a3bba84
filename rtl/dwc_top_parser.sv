// Activation stream parser: beat types and counts, flow control and stream checks.
module dwc_top_parser
  import dwc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // ACTIVATION STREAM
  input  logic [BEAT_BITS-1:0] act_tdata,
  input  logic [USER_BITS-1:0] act_tuser,
  input  logic                 act_tlast,
  input  logic                 act_tvalid,
  output logic                 act_tready,

  // CONTROL
  input  logic                 enable,
  input  logic                 check_order,
  input  logic                 sram_free,         // previous layer's descriptors all read
  input  logic [3:0]           read_row_next,     // row of the sequencer's reads, next cycle
  input  logic                 result_layer_done, // last result beat of a layer sent

  // BEAT DECODE, TO THE DISTRIBUTOR
  output logic                 take_header,
  output logic                 take_desc,
  output logic                 take_pixel,
  output logic [7:0]           desc_index,
  output logic                 desc_upper,        // upper descriptor of the beat exists
  output logic [1:0]           fill_bank,
  output logic [7:0]           fill_addr,
  output logic [3:0]           lane_mask,
  output logic [7:0]           byte_mask,

  // LAYERS
  output logic [3:0]           fill_row,          // input rows written, modulo 16
  output logic                 layer_push,
  output logic [23:0]          layer_sizes,       // {W-1, H-1, live-1}
  output logic [9:0]           live_channels,

  // STATUS
  output logic                 busy,
  output logic                 discarding,
  output logic                 order_error,
  output logic                 frame_error,
  output logic                 empty_layer_done
);

  typedef enum logic [1:0] {
    DISCARD,
    HEADER,
    DESC,
    PIXEL
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        accept;
  logic [1:0]  beat_type;
  logic [8:0]  beat_rank;
  logic        beat_is_header;

  logic [6:0]  width_m1;
  logic [7:0]  height_m1;
  logic [8:0]  channels_m1;
  logic [7:0]  desc_count;
  logic        last_desc;
  logic        upper_valid;
  logic        live_low;
  logic        live_high;
  logic        any_live;
  logic        any_live_next;

  logic [9:0]  live_count;
  logic [1:0]  live_add;
  logic [9:0]  live_total;
  logic [8:0]  live_m1;
  logic        sizes_pending;

  logic [3:0]  word;
  logic [3:0]  slot;
  logic [2:0]  group;
  logic        last_word;
  logic        last_slot;
  logic        layer_end;
  logic [3:0]  cursor_lanes;
  logic [7:0]  cursor_bytes;
  logic        row_end;
  logic [3:0]  rows_ahead;
  logic [3:0]  rows_ahead_after;
  logic        header_room;
  logic        ready_held;
  logic        ready_taken;

  logic        check_header;
  logic        check_desc;
  logic        check_pixel;
  logic [1:0]  check_type;
  logic        check_last;
  logic        check_last_allowed;
  logic        check_ranks;
  logic [8:0]  check_rank;
  logic [8:0]  check_expected;
  logic [3:0]  open_layers;
  logic [3:0]  open_settled;
  logic        layer_start;

  assign accept = act_tvalid && act_tready;
  assign beat_type = act_tuser[1:0];
  assign beat_rank = act_tuser[10:2];
  assign beat_is_header = (beat_type == BEAT_HEADER);

  // DESCRIPTOR BEATS
  assign last_desc = (desc_count == channels_m1[8:1]);
  assign upper_valid = !(last_desc && !channels_m1[0]);
  assign live_low = |act_tdata[31:0];
  assign live_high = upper_valid && (|act_tdata[159:128]);
  assign any_live_next = any_live || live_low || live_high;

  // The live count lags the descriptor beats by a cycle. live_total is exact
  // in every cycle, so the first pixel beat already sees the final count.
  assign live_total = live_count + {8'd0, live_add};
  assign live_m1 = live_total[8:0] - 9'd1;
  assign live_channels = live_total;

  // PIXEL POSITION
  dwc_top_cursor u_cursor (
    .clk(clk),
    .rst_n(rst_n),
    .step(accept && state == PIXEL),
    .width_m1(width_m1),
    .height_m1(height_m1),
    .live_m1(live_m1),
    .word(word),
    .slot(slot),
    .row(),
    .group(group),
    .last_word(last_word),
    .last_slot(last_slot),
    .last_row(),
    .last_group(),
    .layer_end(layer_end),
    .lane_mask(cursor_lanes),
    .byte_mask(cursor_bytes)
  );

  assign row_end = last_word && last_slot;

  // STATE
  always_comb begin
    state_next = state;
    layer_start = 1'b0;
    if (accept) begin
      case (state)
        DISCARD: begin
          if (beat_is_header) begin
            state_next = DESC;
            layer_start = 1'b1;
          end
        end
        HEADER: begin
          state_next = DESC;
          layer_start = 1'b1;
        end
        DESC: begin
          if (last_desc) begin
            state_next = any_live_next ? PIXEL : HEADER;
          end
        end
        default: begin
          if (layer_end) begin
            state_next = HEADER;
          end
        end
      endcase
    end
  end

  // FLOW CONTROL
  // Pixel beats wait for their bank, which is free once the reads of output
  // row m-3 have been issued, and a header waits for the descriptor SRAMs.
  // Both outcomes of the handshake are prepared from registered state, and
  // the stream inputs, which arrive late in the cycle, only choose between
  // them.
  assign header_room = enable && sram_free;
  assign rows_ahead = fill_row - read_row_next;
  assign rows_ahead_after = rows_ahead + (row_end ? 4'd1 : 4'd0);

  always_comb begin
    case (state)
      DISCARD: ready_held = enable;
      HEADER: ready_held = header_room;
      DESC: ready_held = 1'b1;
      default: ready_held = (rows_ahead <= 4'd2);
    endcase

    case (state)
      DISCARD: ready_taken = beat_is_header || enable;
      HEADER: ready_taken = 1'b1;
      DESC: ready_taken = !last_desc || (any_live_next ? (rows_ahead <= 4'd2) : header_room);
      default: ready_taken = layer_end ? header_room : (rows_ahead_after <= 4'd2);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_tready <= 1'b0;
    end else begin
      act_tready <= accept ? ready_taken : ready_held;
    end
  end

  // The descriptor count and flag rest at zero outside the descriptor beats,
  // which keeps act_tvalid off their clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DISCARD;
      fill_row <= '0;
      desc_count <= '0;
      any_live <= 1'b0;
      live_count <= '0;
      live_add <= '0;
      sizes_pending <= 1'b0;
    end else begin
      state <= state_next;
      if (accept && state == PIXEL && row_end) begin
        fill_row <= fill_row + 4'd1;
      end
      if (state != DESC) begin
        desc_count <= '0;
        any_live <= 1'b0;
      end else if (accept) begin
        desc_count <= desc_count + 8'd1;
        any_live <= any_live_next;
      end
      live_count <= layer_start ? 10'd0 : live_total;
      live_add <= (accept && state == DESC) ? {1'b0, live_low} + {1'b0, live_high} : 2'd0;
      sizes_pending <= accept && state == DESC && last_desc && any_live_next;
    end
  end

  // LAYER SIZES
  always_ff @(posedge clk) begin
    if (layer_start) begin
      width_m1 <= act_tdata[6:0];
      height_m1 <= act_tdata[15:8];
      channels_m1 <= act_tdata[24:16];
    end
  end

  assign layer_push = sizes_pending;
  assign layer_sizes = {width_m1, height_m1, live_m1};

  // BEAT DECODE
  assign take_header = layer_start;
  assign take_desc = accept && state == DESC;
  assign take_pixel = accept && state == PIXEL;
  assign desc_index = desc_count;
  assign desc_upper = upper_valid;
  assign fill_bank = fill_row[1:0];
  assign fill_addr = {slot, word};
  assign lane_mask = cursor_lanes;
  assign byte_mask = cursor_bytes;

  // CHECKS
  // A beat is checked in the cycle after it moves, from registered copies, to
  // keep the comparisons off the stream inputs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_header <= 1'b0;
      check_desc <= 1'b0;
      check_pixel <= 1'b0;
    end else begin
      check_header <= accept && state == HEADER;
      check_desc <= accept && state == DESC;
      check_pixel <= accept && state == PIXEL;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      check_type <= beat_type;
      check_last <= act_tlast;
      check_rank <= beat_rank;
      check_last_allowed <= (state == DESC) ? (last_desc && !any_live_next) : layer_end;
      check_expected <= (state == DESC) ? {desc_count, 1'b0} : {group, slot, 2'b00};
      check_ranks <= check_order;
    end
  end

  // STATUS
  assign open_settled = open_layers - (empty_layer_done ? 4'd1 : 4'd0) - (result_layer_done ? 4'd1 : 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
      order_error <= 1'b0;
      empty_layer_done <= 1'b0;
      open_layers <= '0;
    end else begin
      frame_error <= (check_header && (check_type != BEAT_HEADER || check_last)) ||
                     (check_desc && (check_type != BEAT_DESCRIPTOR || (check_last && !check_last_allowed))) ||
                     (check_pixel && (check_type != BEAT_PIXEL || (check_last && !check_last_allowed)));
      order_error <= (check_desc || check_pixel) && check_ranks && (check_rank != check_expected);
      empty_layer_done <= accept && state == DESC && last_desc && !any_live_next;
      open_layers <= layer_start ? open_settled + 4'd1 : open_settled;
    end
  end

  assign busy = (open_layers != '0);
  assign discarding = (state == DISCARD);

endmodule
