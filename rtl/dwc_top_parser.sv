// Activation stream parser: beat types and counts, flow control and stream checks.
module dwc_top_parser
  import dwc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 reset_pin_n,       // core reset pin, for the port's synchronizer
  input  logic                 test_mode,
  input  logic                 scan_en,

  // ACTIVATION STREAM
  input  logic [BEAT_BITS-1:0] act_tdata,
  input  logic [USER_BITS-1:0] act_tuser,
  input  logic                 act_tlast,
  input  logic                 act_tvalid,
  output logic                 act_tready,

  // CONTROL
  input  logic                 enable,
  input  logic                 check_order,
  input  logic                 access_pending,    // ring access not yet executed
  output logic                 header_open,       // a header can move in this cycle
  input  logic                 sram_free,         // previous layer's descriptors all read
  input  logic [3:0]           read_row,          // rows whose reads are all issued, modulo 16
  input  logic                 read_row_done,     // the last read of a row is issued in this cycle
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
  logic        accept;
  logic [1:0]  beat_type;
  logic [8:0]  beat_rank;
  logic        beat_is_header;

  logic        width_clk;
  logic        height_clk;
  logic        channels_clk;
  logic [6:0]  width_m1;
  logic [7:0]  height_m1;
  logic [8:0]  channels_m1;
  logic [7:0]  desc_count;
  logic        last_desc;
  logic        upper_valid;
  logic        live_low;
  logic        live_high;
  logic [1:0]  live_beat;         // live descriptors of the latest beat
  logic        any_live;
  logic        any_live_next;

  logic [9:0]  live_count;
  logic [8:0]  live_m1;
  logic [9:0]  count_base;
  logic [8:0]  m1_base;
  logic [8:0]  m1_plus_one;
  logic [8:0]  m1_plus_two;
  state_t      state_after;
  state_t      state_now;
  logic        desc_done;         // the last descriptor beat moved in the cycle before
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
  logic        room_less;
  logic        room_same;
  logic        room_more;
  logic        pixel_room;
  logic        pixel_room_after;
  logic        header_room;
  logic        ready_held;
  logic        ready_taken;
  logic        ready_offered;
  logic        enable_held;
  logic        ready;             // act_tready before the reset gate
  logic        port_rst_n;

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
  logic        layer_start;
  logic        layer_started;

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

  // LIVE COUNT
  // The live descriptors of a beat are counted in the cycle after it, where
  // the count less one is chosen among values prepared in registers, so that
  // neither the beat nor an adder lies ahead of the pixel cursor. Both counts
  // are final in the cycle after the last descriptor beat, in time for the
  // first pixel beat.
  always_comb begin
    case (live_beat)
      2'd1: live_m1 = m1_plus_one;
      2'd2: live_m1 = m1_plus_two;
      default: live_m1 = m1_base;
    endcase
  end

  assign live_count = count_base + {8'd0, live_beat};
  assign live_channels = live_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_beat <= '0;
      count_base <= '0;
      m1_base <= '1;
      m1_plus_one <= '0;
      m1_plus_two <= 9'd1;
    end else begin
      live_beat <= (accept && state == DESC) ? {live_low && live_high, live_low != live_high} : 2'd0;
      if (layer_start) begin
        count_base <= '0;
        m1_base <= '1;
        m1_plus_one <= '0;
        m1_plus_two <= 9'd1;
      end else begin
        count_base <= live_count;
        m1_base <= live_m1;
        m1_plus_one <= live_m1 + 9'd1;
        m1_plus_two <= live_m1 + 9'd2;
      end
    end
  end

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
    state_after = state;
    case (state)
      DISCARD: begin
        if (beat_is_header) begin
          state_after = DESC;
        end
      end
      HEADER: begin
        state_after = DESC;
      end
      DESC: begin
        if (last_desc) begin
          state_after = PIXEL;
        end
      end
      default: begin
        if (layer_end) begin
          state_after = HEADER;
        end
      end
    endcase
  end

  // The last descriptor beat leads to the pixels, and in the pause cycle
  // after it a layer without a live channel turns to the next header, once
  // the beat's live flags are in a register.
  assign state_now = (desc_done && !any_live) ? HEADER : state;

  assign layer_start = accept && (state == HEADER || (state == DISCARD && beat_is_header));

  // FLOW CONTROL
  // Pixel beats wait for their bank, which is free once the reads of output
  // row m-3 have been issued, and a header waits for the descriptor SRAMs.
  // Both outcomes of the handshake are prepared from registered state, and
  // the stream inputs, which arrive late in the cycle, only choose between
  // them. After the last descriptor beat the stream pauses for one cycle,
  // because whether a pixel or a header comes next depends on that beat's
  // data, which is too late to decide the next ready or state.
  assign enable_held = enable && !access_pending;
  assign header_room = enable_held && sram_free;
  assign rows_ahead = fill_row - read_row;
  assign room_less = (rows_ahead - 4'd1 <= 4'd2);
  assign room_same = (rows_ahead <= 4'd2);
  assign room_more = (rows_ahead + 4'd1 <= 4'd2);
  assign pixel_room = read_row_done ? room_less : room_same;
  assign pixel_room_after = row_end ? (read_row_done ? room_same : room_more) : pixel_room;

  always_comb begin
    case (state_now)
      DISCARD: ready_held = enable_held;
      HEADER: ready_held = header_room;
      DESC: ready_held = 1'b1;
      default: ready_held = pixel_room;
    endcase

    case (state)
      DISCARD: ready_taken = beat_is_header || enable_held;
      HEADER: ready_taken = 1'b1;
      DESC: ready_taken = !last_desc;
      default: ready_taken = layer_end ? header_room : pixel_room_after;
    endcase
  end

  // act_tvalid picks the outcome on its own, apart from the wide fan-out of
  // accept.
  assign ready_offered = act_tready ? ready_taken : ready_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= act_tvalid ? ready_offered : ready_held;
    end
  end

  // The port's own synchronizer, in the parser's column, gates act_tready at
  // least one cycle before the edge at which the parser resets.
  dwc_reset_sync u_port_reset (
    .clk(clk),
    .rst_in_n(reset_pin_n),
    .test_mode(test_mode),
    .rst_out_n(port_rst_n)
  );

  assign act_tready = ready && port_rst_n;
  assign header_open = ready && (state == HEADER || state == DISCARD);

  // The descriptor count and flag rest at zero outside the descriptor beats,
  // which keeps act_tvalid off their clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DISCARD;
      fill_row <= '0;
      desc_count <= '0;
      any_live <= 1'b0;
      desc_done <= 1'b0;
      sizes_pending <= 1'b0;
    end else begin
      if (accept) begin
        state <= state_after;
      end else if (desc_done) begin
        state <= state_now;
      end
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
      desc_done <= accept && state == DESC && last_desc;
      sizes_pending <= desc_done && any_live;
    end
  end

  // LAYER SIZES
  // Each size field has its own gate beside its activation pins. One gate for
  // the three fields drove registers 120 um apart, and its early clock left
  // the header decode too little time to reach its enable.
  dwc_clock_gate u_width_gate (
    .clk(clk),
    .enable(layer_start),
    .test_enable(scan_en),
    .gated_clk(width_clk)
  );

  dwc_clock_gate u_height_gate (
    .clk(clk),
    .enable(layer_start),
    .test_enable(scan_en),
    .gated_clk(height_clk)
  );

  dwc_clock_gate u_channels_gate (
    .clk(clk),
    .enable(layer_start),
    .test_enable(scan_en),
    .gated_clk(channels_clk)
  );

  always_ff @(posedge width_clk) begin
    width_m1 <= act_tdata[6:0];
  end

  always_ff @(posedge height_clk) begin
    height_m1 <= act_tdata[15:8];
  end

  always_ff @(posedge channels_clk) begin
    channels_m1 <= act_tdata[24:16];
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
  // A beat is checked in the cycle after it moves, from copies taken in every
  // cycle, to keep the comparisons off the stream inputs.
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
    check_type <= beat_type;
    check_last <= act_tlast;
    check_rank <= beat_rank;
    check_last_allowed <= (state == DESC) ? (last_desc && !any_live_next) : layer_end;
    check_expected <= (state == DESC) ? {desc_count, 1'b0} : {group, slot, 2'b00};
    check_ranks <= check_order;
  end

  // STATUS
  // A header enters the layer count a cycle after it moves, and the busy flag
  // adds it back in that cycle, so that BUSY still rises with the header.
  // From release 1.2 act_tlast must match the last beat both ways, so a missing
  // act_tlast on the last descriptor beat of an empty layer or on the last pixel
  // beat sets FRAME_ERR too. Only the next state of frame_error changes, for a
  // metal-only fix with spare cells.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
      order_error <= 1'b0;
      empty_layer_done <= 1'b0;
      layer_started <= 1'b0;
      open_layers <= '0;
    end else begin
      frame_error <= (check_header && (check_type != BEAT_HEADER || check_last)) ||
                     (check_desc && (check_type != BEAT_DESCRIPTOR || (check_last != check_last_allowed))) ||
                     (check_pixel && (check_type != BEAT_PIXEL || (check_last != check_last_allowed)));
      order_error <= (check_desc || check_pixel) && check_ranks && (check_rank != check_expected);
      empty_layer_done <= desc_done && !any_live;
      layer_started <= layer_start;
      open_layers <= open_layers + (layer_started ? 4'd1 : 4'd0)
                     - (empty_layer_done ? 4'd1 : 4'd0)
                     - (result_layer_done ? 4'd1 : 4'd0);
    end
  end

  assign busy = (open_layers != '0) || layer_started;
  assign discarding = (state == DISCARD);

endmodule
