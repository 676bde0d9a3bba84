// Output gather: staging buffer of result beats and the result stream.
module dwc_top_gather
  import dwc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 reset_pin_n,       // core reset pin, for the port's synchronizer and the checks
  input  logic                 test_mode,
  input  logic                 scan_en,

  // LAYERS
  input  logic                 layer_push,
  input  logic [23:0]          layer_sizes,       // {W-1, H-1, live-1}
  output logic                 layer_full,

  // SPACE
  input  logic                 emit,
  output logic                 space_ok,

  // SLICE RESULTS
  input  logic                 pix_valid,
  input  logic [WORD_BITS-1:0] pix_data [SLICES],

  // RESULT STREAM
  output logic [BEAT_BITS-1:0] res_tdata,
  output logic [KEEP_BITS-1:0] res_tkeep,
  output logic [USER_BITS-1:0] res_tuser,
  output logic                 res_tlast,
  output logic                 res_tvalid,
  input  logic                 res_tready,

  // STATUS
  output logic                 result_beat,
  output logic                 layer_done
);

  localparam int STAGE_BEATS = 128;
  localparam int OUT_GATES = 8;                  // clock gates of the output and holding registers
  localparam int OUT_SPAN = BEAT_BITS / OUT_GATES;

  // LAYER QUEUE
  logic        layer_empty;
  logic [23:0] layer_head;
  logic [6:0]  width_m1;
  logic [7:0]  height_m1;
  logic [8:0]  live_m1;

  // CAPTURE
  logic                 capture_clk;
  logic                 capture_valid;
  logic [BEAT_BITS-1:0] capture_data;

  // STAGING
  logic [7:0]           write_index;
  logic                 hold_valid;
  logic [7:0]           hold_index;
  logic [BEAT_BITS-1:0] hold_data;
  logic                 hold_load;
  logic                 direct_write;
  logic [7:0]           read_index;
  logic [7:0]           read_limit;
  logic                 read_possible;
  logic                 read;
  logic                 bypass;
  logic                 step;           // a beat leaves the staging buffer
  logic [8:0]           space;
  logic                 sram_read [2];
  logic                 sram_write [2];
  logic [5:0]           sram_addr [2];
  logic [BEAT_BITS-1:0] sram_write_data [2];
  logic [BEAT_BITS-1:0] sram_read_data [2];

  // RESULT METADATA
  logic [3:0]           slot;
  logic [2:0]           group;
  logic                 layer_end;
  logic [3:0]           lane_mask;
  logic [7:0]           byte_mask;
  logic [KEEP_BITS-1:0] keep;

  // OUTPUT QUEUE
  logic                 arrive;
  logic                 arrive_bank;
  logic                 arrive_bypass;
  logic [KEEP_BITS-1:0] arrive_keep;
  logic [6:0]           arrive_rank;
  logic                 arrive_last;
  logic [BEAT_BITS-1:0] arrive_data;
  logic [2:0]           queued;           // beats in the output register, the queue and on their way
  logic                 room;
  logic                 out_free;
  logic                 out_load;
  logic                 pop;
  logic                 popped;         // kept beside the result port
  logic                 popped_last;
  logic                 out_valid;
  logic                 port_valid;       // copy of out_valid for the port
  logic                 port_rst_n;
  logic [1:0]           queue_count;
  logic [1:0]           count_if_free;
  logic [1:0]           count_if_held;
  logic                 queue_empty;
  logic                 queue_head;
  logic                 queue_tail;
  logic                 queue_push;
  logic                 queue_pop;
  logic [BEAT_BITS-1:0] queue_data [2];
  logic [KEEP_BITS-1:0] queue_keep [2];
  logic [6:0]           queue_rank [2];
  logic                 queue_last [2];
  logic [BEAT_BITS-1:0] next_data;
  logic [KEEP_BITS-1:0] next_keep;
  logic [6:0]           next_rank;
  logic                 next_last;
  logic [6:0]           out_rank;

  dwc_top_layer_fifo #(
    .DEPTH(4),
    .BITS(24)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .reset_pin_n(reset_pin_n),
    .push(layer_push),
    .push_data(layer_sizes),
    .pop(step && layer_end),
    .empty(layer_empty),
    .full(layer_full),
    .head(layer_head)
  );

  assign {width_m1, height_m1, live_m1} = layer_head;

  // CAPTURE
  dwc_clock_gate u_capture_gate (
    .clk(clk),
    .enable(pix_valid),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int i = 0; i < SLICES; i++) begin
      capture_data[WORD_BITS*i +: WORD_BITS] <= pix_data[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= pix_valid;
    end
  end

  // STAGING
  // Even beats go to one SRAM and odd beats to the other. A beat that meets a
  // read of its SRAM waits in the holding register, which writes first in the
  // next cycle, so both streams keep one beat a cycle.
  // A beat that finds the buffer empty and room behind it skips the SRAMs and
  // leaves through the holding register in the next cycle, because each SRAM
  // access costs its clock pin's energy. Beats keep their order, since the
  // bypass is taken only with nothing staged.
  assign read_limit = hold_valid ? hold_index : write_index;
  assign read_possible = (read_index != read_limit) && !(hold_valid && hold_index[0] == read_index[0]);

  // A read is started only where its beat will find a place in the output
  // register or the queue behind it. The count is taken from registers alone
  // and does not look at res_tready, which arrives late in the cycle, so the
  // queue holds two beats to keep one beat a cycle.
  assign queued = {2'b0, out_valid} + {1'b0, queue_count} + {2'b0, arrive};
  assign room = (queued < 3'd3);
  assign read = read_possible && room;
  assign bypass = capture_valid && !hold_valid && (read_index == write_index) && room;
  assign step = read || bypass;

  assign direct_write = capture_valid
                        && !bypass
                        && !(hold_valid && hold_index[0] == write_index[0])
                        && !(read && read_index[0] == write_index[0]);
  assign hold_load = capture_valid && !bypass && !direct_write;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic hold_here;

    assign hold_here = hold_valid && hold_index[0] == 1'(b);
    assign sram_read[b] = read && read_index[0] == 1'(b);
    assign sram_write[b] = hold_here || (direct_write && write_index[0] == 1'(b));
    assign sram_write_data[b] = hold_here ? hold_data : capture_data;
    assign sram_addr[b] = sram_read[b] ? read_index[6:1] : (hold_here ? hold_index[6:1] : write_index[6:1]);

    dwc_stage_sram u_stage (
      .clk(clk),
      .scan_en(scan_en),
      .read(sram_read[b]),
      .write(sram_write[b]),
      .addr(sram_addr[b]),
      .write_data(sram_write_data[b]),
      .read_data(sram_read_data[b])
    );

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_pin_n !== 1'b1)
                     !(sram_read[b] && sram_write[b]));
  end

  // The holding register has a gate for each part of the beat, as the output
  // register has, so that each gate's clock comes late enough for its enable.
  for (genvar q = 0; q < OUT_GATES; q++) begin : g_hold_gate
    logic part_clk;

    dwc_clock_gate u_gate (
      .clk(clk),
      .enable(hold_load || bypass),
      .test_enable(scan_en),
      .gated_clk(part_clk)
    );

    always_ff @(posedge part_clk) begin
      hold_data[q*OUT_SPAN +: OUT_SPAN] <= capture_data[q*OUT_SPAN +: OUT_SPAN];
    end

    if (q == 0) begin : g_index
      always_ff @(posedge part_clk) begin
        hold_index <= write_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      write_index <= '0;
      read_index <= '0;
      space <= 9'(STAGE_BEATS);
    end else begin
      hold_valid <= hold_load;
      if (capture_valid) begin
        write_index <= write_index + 8'd1;
      end
      if (step) begin
        read_index <= read_index + 8'd1;
      end
      if (emit && !step) begin
        space <= space - 9'd1;
      end else if (step && !emit) begin
        space <= space + 9'd1;
      end
    end
  end

  assign space_ok = (space != '0);

  // RESULT METADATA
  dwc_top_cursor u_cursor (
    .clk(clk),
    .rst_n(rst_n),
    .step(step),
    .width_m1(width_m1),
    .height_m1(height_m1),
    .live_m1(live_m1),
    .word(),
    .slot(slot),
    .row(),
    .group(group),
    .last_word(),
    .last_slot(),
    .last_row(),
    .last_group(),
    .layer_end(layer_end),
    .lane_mask(lane_mask),
    .byte_mask(byte_mask)
  );

  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      keep[8*i +: 8] = byte_mask & {8{lane_mask[i]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive <= 1'b0;
    end else begin
      arrive <= step;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      arrive_bypass <= bypass;
      arrive_bank <= read_index[0];
      arrive_keep <= keep;
      arrive_rank <= {group, slot};
      arrive_last <= layer_end;
    end
  end

  always_comb begin
    for (int b = 0; b < KEEP_BITS; b++) begin
      arrive_data[8*b +: 8] = !arrive_keep[b] ? 8'd0 : arrive_bypass ? hold_data[8*b +: 8] : sram_read_data[arrive_bank][8*b +: 8];
    end
  end

  // OUTPUT QUEUE
  // Every arriving beat is written into the queue at its tail, which is always
  // free when a beat arrives, and counts as queued only where the output
  // register cannot take it at once. res_tready thus reaches only the output
  // register enable and the queue pointers.
  assign queue_empty = (queue_count == 2'd0);
  assign pop = out_valid && res_tready;
  assign out_free = !out_valid || res_tready;
  assign out_load = out_free && (!queue_empty || arrive);
  assign queue_pop = out_free && !queue_empty;
  assign queue_push = arrive && !(queue_empty && out_free);
  assign count_if_free = queue_empty ? 2'd0 : queue_count - 2'd1 + {1'b0, arrive};
  assign count_if_held = queue_count + {1'b0, arrive};

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] data;
    logic [KEEP_BITS-1:0] bytes;
    logic [6:0]           rank;
    logic                 last;

    dwc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(arrive && queue_tail == 1'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= arrive_data;
      bytes <= arrive_keep;
      rank <= arrive_rank;
      last <= arrive_last;
    end

    assign queue_data[e] = data;
    assign queue_keep[e] = bytes;
    assign queue_rank[e] = rank;
    assign queue_last[e] = last;
  end

  assign next_data = queue_empty ? arrive_data : queue_data[queue_head];
  assign next_keep = queue_empty ? arrive_keep : queue_keep[queue_head];
  assign next_rank = queue_empty ? arrive_rank : queue_rank[queue_head];
  assign next_last = queue_empty ? arrive_last : queue_last[queue_head];

  // The output register has a gate for each eighth of the beat, placed among
  // its registers along the east edge. One gate for all of them sat at the head
  // of a branch that spans the edge, so its clock came some 200 ps ahead of the
  // registers' and left res_tready too little time to reach its enable.
  for (genvar q = 0; q < OUT_GATES; q++) begin : g_out_gate
    logic part_clk;

    dwc_clock_gate u_gate (
      .clk(clk),
      .enable(out_load),
      .test_enable(scan_en),
      .gated_clk(part_clk)
    );

    always_ff @(posedge part_clk) begin
      res_tdata[q*OUT_SPAN +: OUT_SPAN] <= next_data[q*OUT_SPAN +: OUT_SPAN];
    end
  end

  // The sideband has a reset, so no stream output is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_tkeep <= '0;
      out_rank <= '0;
      res_tlast <= 1'b0;
    end else if (out_load) begin
      res_tkeep <= next_keep;
      out_rank <= next_rank;
      res_tlast <= next_last;
    end
  end

  // The port has a valid register and a reset synchronizer of its own beside
  // the pin, so that res_tvalid is low at least one cycle before the edge at
  // which the gather resets.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      out_valid <= !out_free || !queue_empty || arrive;
      port_valid <= !out_free || !queue_empty || arrive;
    end
  end

  dwc_reset_sync u_port_reset (
    .clk(clk),
    .rst_in_n(reset_pin_n),
    .test_mode(test_mode),
    .rst_out_n(port_rst_n)
  );

  assign res_tvalid = port_valid && port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      popped <= 1'b0;
      popped_last <= 1'b0;
      result_beat <= 1'b0;
      layer_done <= 1'b0;
    end else begin
      queue_count <= out_free ? count_if_free : count_if_held;
      queue_head <= queue_head ^ queue_pop;
      queue_tail <= queue_tail ^ queue_push;
      popped <= pop;
      popped_last <= pop && res_tlast;
      result_beat <= popped;
      layer_done <= popped_last;
    end
  end

  assign res_tuser = {out_rank, 2'b00, BEAT_PIXEL};

  // STAGING CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_pin_n !== 1'b1)
                   !(emit && !space_ok));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_pin_n !== 1'b1)
                   space <= 9'(STAGE_BEATS));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_pin_n !== 1'b1)
                   !(step && layer_empty));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_pin_n !== 1'b1)
                   queue_count <= 2'd2);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_pin_n !== 1'b1)
                   !(arrive && queue_count == 2'd2));

endmodule
