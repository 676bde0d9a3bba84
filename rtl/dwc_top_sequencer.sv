// Line-buffer sequencer: row order, bank roles and the command stream of the slices.
module dwc_top_sequencer
  import dwc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reset_pin_n,       // holds the checks off until rst_n has settled

  // LAYERS
  input  logic              layer_push,
  input  logic [23:0]       layer_sizes,       // {W-1, H-1, live-1}
  input  logic              gather_full,
  output logic              gather_push,
  output logic [23:0]       gather_sizes,

  // ROWS
  input  logic [3:0]        fill_row,          // input rows written, modulo 16
  output logic [3:0]        read_row,          // rows whose reads are all issued, modulo 16
  output logic              read_row_done,     // the last read of a row is issued in this cycle

  // LANE WEIGHT STORE
  input  logic [SLOTS-1:0]  entry_ready,
  input  logic [SLOTS-1:0]  entry_parity,
  output logic              release_entry,
  output logic [3:0]        release_slot,

  // GATHER SPACE
  input  logic              space_ok,
  output logic              emit,

  // COMMAND, ONE COPY PER SLICE
  output logic              slice_cmd_read [SLICES],
  output logic [7:0]        slice_cmd_addr [SLICES],
  output logic [5:0]        slice_cmd_banks [SLICES],
  output logic [2:0]        slice_cmd_rows [SLICES],
  output logic              slice_cmd_emit [SLICES]
);

  // LAYER QUEUE
  logic        queue_empty;
  logic [23:0] queue_head;
  logic        load;

  // READ POSITION
  logic        layer_valid;
  logic [6:0]  width_m1;
  logic [7:0]  height_m1;
  logic [8:0]  live_m1;
  logic [3:0]  word;
  logic [3:0]  slot;
  logic [7:0]  row;
  logic        last_word;
  logic        last_slot;
  logic        last_row;
  logic        layer_end;
  logic        read_parity;
  logic [3:0]  rows_written;
  logic        row_start;
  logic        row_ready;
  logic        read_ok;

  // PENDING EMIT
  logic        pend_valid;
  logic [3:0]  pend_slot;
  logic        pend_word0;
  logic        pend_last_word;
  logic        pend_last_row;
  logic        pend_parity;
  logic        entry_ok;
  logic        entry_ok_read;
  logic        entry_ok_hold;
  logic        emit_ok;
  logic        read;

  // COMMAND REGISTER
  logic        cmd_read;
  logic [7:0]  cmd_addr;
  logic [5:0]  cmd_banks;
  logic [2:0]  cmd_rows;
  logic        cmd_emit;
  logic [1:0]  bank_above;
  logic [1:0]  bank_below;

  dwc_top_layer_fifo #(
    .DEPTH(2),
    .BITS(24)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .reset_pin_n(reset_pin_n),
    .push(layer_push),
    .push_data(layer_sizes),
    .pop(load),
    .empty(queue_empty),
    .full(),
    .head(queue_head)
  );

  // LAYER LOAD
  assign load = !layer_valid && !queue_empty && !gather_full;
  assign gather_push = load;
  assign gather_sizes = queue_head;

  always_ff @(posedge clk) begin
    if (load) begin
      {width_m1, height_m1, live_m1} <= queue_head;
    end
  end

  dwc_top_cursor u_cursor (
    .clk(clk),
    .rst_n(rst_n),
    .step(read),
    .width_m1(width_m1),
    .height_m1(height_m1),
    .live_m1(live_m1),
    .word(word),
    .slot(slot),
    .row(row),
    .group(),
    .last_word(last_word),
    .last_slot(last_slot),
    .last_row(last_row),
    .last_group(),
    .layer_end(layer_end),
    .lane_mask(),
    .byte_mask()
  );

  // ROW READY
  // Output row r needs input row r+1 written, or row r for the last row of a
  // group. Rows are counted over all groups and layers, modulo 16.
  assign rows_written = fill_row - read_row;
  assign row_start = (word == 4'd0) && (slot == 4'd0);
  assign row_ready = last_row ? (rows_written >= 4'd1) : (rows_written >= 4'd2);
  assign read_ok = layer_valid && (!row_start || row_ready);

  // ENTRY CHECK
  // The entry check of the pending emit is registered, so a descriptor that
  // has just been delivered is seen one cycle later than it could be.
  assign entry_ok_read = (word != 4'd0) || (entry_ready[slot] && entry_parity[slot] == read_parity);
  assign entry_ok_hold = !pend_word0 || (entry_ready[pend_slot] && entry_parity[pend_slot] == pend_parity);

  // COMMAND CHOICE
  // An emit that is not the last word of its slot must carry the read of the
  // next word, since that word gives its right neighbour pixel.
  if (LANES < WORD_BITS / 8) begin : g_paced
    // With fewer lanes than pixels a word takes the slice's lanes one or two
    // cycles, and the cycle after an emit stays free where it takes two. The
    // offset follows the slice's own lane cursor.
    logic [2:0] lane_offset;
    logic [4:0] lane_reach;
    logic       lane_busy;

    assign lane_reach = 5'(lane_offset) + 5'(LANES);
    assign emit_ok = pend_valid && space_ok && entry_ok && !lane_busy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_offset <= '0;
        lane_busy <= 1'b0;
      end else begin
        lane_busy <= emit_ok && lane_reach < 5'd8;
        if (emit_ok) begin
          if (pend_last_word) begin
            lane_offset <= '0;
          end else if (lane_reach < 5'd8) begin
            lane_offset <= 3'(lane_reach + 5'(LANES) - 5'd8);
          end else begin
            lane_offset <= 3'(lane_reach - 5'd8);
          end
        end
      end
    end
  end else begin : g_full
    assign emit_ok = pend_valid && space_ok && entry_ok;
  end
  assign emit = emit_ok;
  assign read = pend_valid ? (emit_ok && (!pend_last_word || read_ok)) : read_ok;
  assign release_entry = emit_ok && pend_word0 && pend_last_row;
  assign release_slot = pend_slot;
  assign read_row_done = read && last_word && last_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_valid <= 1'b0;
      read_row <= '0;
      read_parity <= 1'b0;
      pend_valid <= 1'b0;
      entry_ok <= 1'b0;
    end else begin
      entry_ok <= read ? entry_ok_read : entry_ok_hold;
      if (read_row_done) begin
        read_row <= read_row + 4'd1;
      end
      if (load) begin
        layer_valid <= 1'b1;
      end else if (read && layer_end) begin
        layer_valid <= 1'b0;
      end
      if (read && last_word && last_slot && last_row) begin
        read_parity <= !read_parity;
      end
      if (read) begin
        pend_valid <= 1'b1;
      end else if (emit_ok) begin
        pend_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      pend_slot <= slot;
      pend_word0 <= (word == 4'd0);
      pend_last_word <= last_word;
      pend_last_row <= last_row;
      pend_parity <= read_parity;
    end
  end

  // BANK ROLES
  // A row outside the tile names the bank of row r, so that no read ever
  // touches the bank that is being filled.
  assign bank_above = (row != 8'd0) ? read_row[1:0] - 2'd1 : read_row[1:0];
  assign bank_below = !last_row ? read_row[1:0] + 2'd1 : read_row[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_read <= 1'b0;
      cmd_emit <= 1'b0;
    end else begin
      cmd_read <= read;
      cmd_emit <= emit_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      cmd_addr <= {slot, word};
      cmd_banks <= {bank_below, read_row[1:0], bank_above};
      cmd_rows <= {!last_row, 1'b1, row != 8'd0};
    end
  end

  // SLICE COPIES
  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_cmd_read[i] <= 1'b0;
        slice_cmd_emit[i] <= 1'b0;
      end else begin
        slice_cmd_read[i] <= cmd_read;
        slice_cmd_emit[i] <= cmd_emit;
      end
    end

    always_ff @(posedge clk) begin
      slice_cmd_addr[i] <= cmd_addr;
      slice_cmd_banks[i] <= cmd_banks;
      slice_cmd_rows[i] <= cmd_rows;
    end
  end

  // The read of the next word within a slot is always possible.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_pin_n !== 1'b1)
                   !(pend_valid && !pend_last_word && !read_ok));

endmodule
