// DWC engine top: scheduler, distributor, gather, ring node, fabric stages and four slices.
module dwc_top
  import dwc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // ACTIVATION STREAM
  input  logic [BEAT_BITS-1:0]   act_tdata,
  input  logic [KEEP_BITS-1:0]   act_tkeep,
  input  logic [USER_BITS-1:0]   act_tuser,
  input  logic                   act_tlast,
  input  logic                   act_tvalid,
  output logic                   act_tready,

  // RESULT STREAM
  output logic [BEAT_BITS-1:0]   res_tdata,
  output logic [KEEP_BITS-1:0]   res_tkeep,
  output logic [USER_BITS-1:0]   res_tuser,
  output logic                   res_tlast,
  output logic                   res_tvalid,
  input  logic                   res_tready,

  // FABRIC
  input  logic [FABRIC_BITS-1:0] fab_s_data,
  input  logic                   fab_s_valid,
  output logic                   fab_s_credit,
  output logic [FABRIC_BITS-1:0] fab_n_data,
  output logic                   fab_n_valid,
  input  logic                   fab_n_credit,

  // RING
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_valid,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_valid,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // CORE RESET
  logic core_sync_n;                 // synchronizer output
  logic core_rst_n;
  logic slice_rst_n [SLICES];

  // STREAM PARSER
  logic        take_header;
  logic        take_desc;
  logic        take_pixel;
  logic [7:0]  desc_index;
  logic        desc_upper;
  logic [1:0]  fill_bank;
  logic [7:0]  fill_addr;
  logic [3:0]  lane_mask;
  logic [7:0]  byte_mask;
  logic [3:0]  fill_row;
  logic        layer_push;
  logic [23:0] layer_sizes;
  logic [9:0]  live_channels;
  logic        busy;
  logic        discarding;
  logic        order_error;
  logic        frame_error;
  logic        empty_layer_done;
  logic        header_open;
  logic        access_pending;

  // DISTRIBUTOR
  logic                 beat_header;
  logic                 beat_desc;
  logic [7:0]           beat_desc_index;
  logic                 beat_desc_upper;
  logic [BEAT_BITS-1:0] beat_data;

  // SCHEDULER AND SEQUENCER
  logic             sram_free;
  logic [SLOTS-1:0] entry_ready;
  logic [SLOTS-1:0] entry_parity;
  logic             release_entry;
  logic [3:0]       release_slot;
  logic [3:0]       read_row;
  logic             read_row_done;
  logic             gather_push;
  logic [23:0]      gather_sizes;
  logic             gather_full;
  logic             space_ok;
  logic             emit;

  // GATHER AND REGISTERS
  logic result_beat;
  logic result_layer_done;
  logic enable;
  logic check_order;

  // SLICE PORTS
  logic                  slice_fill_valid [SLICES];
  logic [1:0]            slice_fill_bank [SLICES];
  logic [7:0]            slice_fill_addr [SLICES];
  logic [WORD_BITS-1:0]  slice_fill_data [SLICES];
  logic                  slice_cmd_read [SLICES];
  logic [7:0]            slice_cmd_addr [SLICES];
  logic [5:0]            slice_cmd_banks [SLICES];
  logic [2:0]            slice_cmd_rows [SLICES];
  logic                  slice_cmd_emit [SLICES];
  logic                  slice_desc_valid [SLICES];
  logic [3:0]            slice_desc_slot [SLICES];
  logic [ENTRY_BITS-1:0] slice_desc_data [SLICES];
  logic                  slice_pix_valid [SLICES];
  logic [WORD_BITS-1:0]  slice_pix_data [SLICES];

  // CORE RESET
  // The engine's logic, here as in the slices, takes the reset from a
  // register behind the synchronizer. act_tready and res_tvalid are gated at
  // their pins by synchronizers of their own, which assert at the latest one
  // edge after this one, so both are low before the logic behind them resets
  // however each synchronizer resolves.
  dwc_reset_sync u_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_n;
  end

  for (genvar i = 0; i < SLICES; i++) begin : g_slice_reset
    always_ff @(posedge clk) begin
      slice_rst_n[i] <= core_sync_n;
    end
  end

  // ACTIVATION STREAM
  dwc_top_parser u_parser (
    .clk(clk),
    .rst_n(core_rst_n),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .act_tdata(act_tdata),
    .act_tuser(act_tuser),
    .act_tlast(act_tlast),
    .act_tvalid(act_tvalid),
    .act_tready(act_tready),
    .enable(enable),
    .check_order(check_order),
    .access_pending(access_pending),
    .header_open(header_open),
    .sram_free(sram_free),
    .read_row(read_row),
    .read_row_done(read_row_done),
    .result_layer_done(result_layer_done),
    .take_header(take_header),
    .take_desc(take_desc),
    .take_pixel(take_pixel),
    .desc_index(desc_index),
    .desc_upper(desc_upper),
    .fill_bank(fill_bank),
    .fill_addr(fill_addr),
    .lane_mask(lane_mask),
    .byte_mask(byte_mask),
    .fill_row(fill_row),
    .layer_push(layer_push),
    .layer_sizes(layer_sizes),
    .live_channels(live_channels),
    .busy(busy),
    .discarding(discarding),
    .order_error(order_error),
    .frame_error(frame_error),
    .empty_layer_done(empty_layer_done)
  );

  dwc_top_distributor u_distributor (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .beat_open(act_tready),
    .act_tdata(act_tdata),
    .act_tkeep(act_tkeep),
    .take_header(take_header),
    .take_desc(take_desc),
    .take_pixel(take_pixel),
    .desc_index(desc_index),
    .desc_upper(desc_upper),
    .fill_bank(fill_bank),
    .fill_addr(fill_addr),
    .lane_mask(lane_mask),
    .byte_mask(byte_mask),
    .beat_header(beat_header),
    .beat_desc(beat_desc),
    .beat_desc_index(beat_desc_index),
    .beat_desc_upper(beat_desc_upper),
    .beat_data(beat_data),
    .slice_fill_valid(slice_fill_valid),
    .slice_fill_bank(slice_fill_bank),
    .slice_fill_addr(slice_fill_addr),
    .slice_fill_data(slice_fill_data)
  );

  // CHANNEL SCHEDULER
  dwc_top_scheduler u_scheduler (
    .clk(clk),
    .rst_n(core_rst_n),
    .reset_pin_n(rst_n),
    .scan_en(scan_en),
    .beat_header(beat_header),
    .beat_desc(beat_desc),
    .beat_desc_index(beat_desc_index),
    .beat_desc_upper(beat_desc_upper),
    .beat_data(beat_data),
    .layer_push(layer_push),
    .layer_live_m1(layer_sizes[8:0]),
    .sram_free(sram_free),
    .entry_ready(entry_ready),
    .entry_parity(entry_parity),
    .release_entry(release_entry),
    .release_slot(release_slot),
    .slice_desc_valid(slice_desc_valid),
    .slice_desc_slot(slice_desc_slot),
    .slice_desc_data(slice_desc_data)
  );

  // LINE-BUFFER SEQUENCER
  dwc_top_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .reset_pin_n(rst_n),
    .layer_push(layer_push),
    .layer_sizes(layer_sizes),
    .gather_full(gather_full),
    .gather_push(gather_push),
    .gather_sizes(gather_sizes),
    .fill_row(fill_row),
    .read_row(read_row),
    .read_row_done(read_row_done),
    .entry_ready(entry_ready),
    .entry_parity(entry_parity),
    .release_entry(release_entry),
    .release_slot(release_slot),
    .space_ok(space_ok),
    .emit(emit),
    .slice_cmd_read(slice_cmd_read),
    .slice_cmd_addr(slice_cmd_addr),
    .slice_cmd_banks(slice_cmd_banks),
    .slice_cmd_rows(slice_cmd_rows),
    .slice_cmd_emit(slice_cmd_emit)
  );

  // OUTPUT GATHER
  dwc_top_gather u_gather (
    .clk(clk),
    .rst_n(core_rst_n),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .layer_push(gather_push),
    .layer_sizes(gather_sizes),
    .layer_full(gather_full),
    .emit(emit),
    .space_ok(space_ok),
    .pix_valid(slice_pix_valid[0]),
    .pix_data(slice_pix_data),
    .res_tdata(res_tdata),
    .res_tkeep(res_tkeep),
    .res_tuser(res_tuser),
    .res_tlast(res_tlast),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .result_beat(result_beat),
    .layer_done(result_layer_done)
  );

  // SLICES
  dwc_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .fill_valid(slice_fill_valid[0]),
    .fill_bank(slice_fill_bank[0]),
    .fill_addr(slice_fill_addr[0]),
    .fill_data(slice_fill_data[0]),
    .cmd_read(slice_cmd_read[0]),
    .cmd_addr(slice_cmd_addr[0]),
    .cmd_banks(slice_cmd_banks[0]),
    .cmd_rows(slice_cmd_rows[0]),
    .cmd_emit(slice_cmd_emit[0]),
    .cmd_desc_valid(slice_desc_valid[0]),
    .cmd_desc_slot(slice_desc_slot[0]),
    .cmd_desc_data(slice_desc_data[0]),
    .pix_valid(slice_pix_valid[0]),
    .pix_data(slice_pix_data[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0 +: SLICE_CHAINS]),
    .scan_out(scan_out[0 +: SLICE_CHAINS])
  );

  dwc_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .fill_valid(slice_fill_valid[1]),
    .fill_bank(slice_fill_bank[1]),
    .fill_addr(slice_fill_addr[1]),
    .fill_data(slice_fill_data[1]),
    .cmd_read(slice_cmd_read[1]),
    .cmd_addr(slice_cmd_addr[1]),
    .cmd_banks(slice_cmd_banks[1]),
    .cmd_rows(slice_cmd_rows[1]),
    .cmd_emit(slice_cmd_emit[1]),
    .cmd_desc_valid(slice_desc_valid[1]),
    .cmd_desc_slot(slice_desc_slot[1]),
    .cmd_desc_data(slice_desc_data[1]),
    .pix_valid(slice_pix_valid[1]),
    .pix_data(slice_pix_data[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_CHAINS +: SLICE_CHAINS])
  );

  dwc_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .fill_valid(slice_fill_valid[2]),
    .fill_bank(slice_fill_bank[2]),
    .fill_addr(slice_fill_addr[2]),
    .fill_data(slice_fill_data[2]),
    .cmd_read(slice_cmd_read[2]),
    .cmd_addr(slice_cmd_addr[2]),
    .cmd_banks(slice_cmd_banks[2]),
    .cmd_rows(slice_cmd_rows[2]),
    .cmd_emit(slice_cmd_emit[2]),
    .cmd_desc_valid(slice_desc_valid[2]),
    .cmd_desc_slot(slice_desc_slot[2]),
    .cmd_desc_data(slice_desc_data[2]),
    .pix_valid(slice_pix_valid[2]),
    .pix_data(slice_pix_data[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  dwc_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .fill_valid(slice_fill_valid[3]),
    .fill_bank(slice_fill_bank[3]),
    .fill_addr(slice_fill_addr[3]),
    .fill_data(slice_fill_data[3]),
    .cmd_read(slice_cmd_read[3]),
    .cmd_addr(slice_cmd_addr[3]),
    .cmd_banks(slice_cmd_banks[3]),
    .cmd_rows(slice_cmd_rows[3]),
    .cmd_emit(slice_cmd_emit[3]),
    .cmd_desc_valid(slice_desc_valid[3]),
    .cmd_desc_slot(slice_desc_slot[3]),
    .cmd_desc_data(slice_desc_data[3]),
    .pix_valid(slice_pix_valid[3]),
    .pix_data(slice_pix_data[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // The top's own chains are stitched by the flow after placement.
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // REGISTER RING
  dwc_ring u_ring (
    .clk(clk),
    .core_rst_n(core_sync_n),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .busy(busy),
    .discarding(discarding),
    .order_error(order_error),
    .frame_error(frame_error),
    .header_open(header_open),
    .access_pending(access_pending),
    .empty_layer_done(empty_layer_done),
    .result_layer_done(result_layer_done),
    .result_beat(result_beat),
    .live_channels(live_channels),
    .enable(enable),
    .check_order(check_order)
  );

  // FABRIC PASS-THROUGH
  dwc_fabric u_fabric (
    .clk(clk),
    .fab_s_data(fab_s_data),
    .fab_s_valid(fab_s_valid),
    .fab_s_credit(fab_s_credit),
    .fab_n_data(fab_n_data),
    .fab_n_valid(fab_n_valid),
    .fab_n_credit(fab_n_credit)
  );

  // SLICE CHECKS
  // The four slices run in lockstep, and no fill meets a read of its bank.
  // Checks wait for the reset pin as well, because the synchronized reset is
  // unknown for its first cycles after power-up.
  for (genvar i = 1; i < SLICES; i++) begin : g_lockstep
    assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || rst_n !== 1'b1)
                     slice_pix_valid[i] == slice_pix_valid[0]);
  end

  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || rst_n !== 1'b1)
                   !(slice_fill_valid[0] && slice_cmd_read[0] &&
                     (slice_fill_bank[0] == slice_cmd_banks[0][1:0] ||
                      slice_fill_bank[0] == slice_cmd_banks[0][3:2] ||
                      slice_fill_bank[0] == slice_cmd_banks[0][5:4])));

endmodule
