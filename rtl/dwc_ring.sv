// Register ring node, register bank and the reset copies between their clocks.
module dwc_ring (
  input  logic       clk,
  input  logic       core_rst_n,        // synchronized core reset from the top
  input  logic       rst_n,             // core reset pin
  input  logic       ring_clk,
  input  logic       ring_rst_n,        // ring reset pin
  input  logic       test_mode,

  // RING
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,

  // ENGINE
  input  logic       busy,
  input  logic       header_open,
  output logic       access_pending,
  input  logic       discarding,
  input  logic       order_error,
  input  logic       frame_error,
  input  logic       empty_layer_done,
  input  logic       result_layer_done,
  input  logic       result_beat,
  input  logic [9:0] live_channels,
  output logic       enable,
  output logic       check_order
);

  logic        ring_reset_ring_n;       // ring reset in ring_clk
  logic        core_reset_ring_n;       // core reset in ring_clk
  logic        ring_reset_core_n;       // ring reset in clk

  logic        req_toggle;
  logic [7:0]  req_register;
  logic        req_write;
  logic [31:0] req_data;
  logic        ack_toggle;
  logic [2:0]  rsp_status;
  logic [31:0] rsp_data;

  // RESET COPIES
  dwc_reset_sync u_ring_reset_ring (
    .clk(ring_clk),
    .rst_in_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_out_n(ring_reset_ring_n)
  );

  dwc_reset_sync u_core_reset_ring (
    .clk(ring_clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_ring_n)
  );

  dwc_reset_sync u_ring_reset_core (
    .clk(clk),
    .rst_in_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_out_n(ring_reset_core_n)
  );

  // RING CLOCK DOMAIN
  dwc_ring_node u_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_ring_n),
    .core_rst_n(core_reset_ring_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .req_toggle(req_toggle),
    .req_register(req_register),
    .req_write(req_write),
    .req_data(req_data),
    .ack_toggle(ack_toggle),
    .rsp_status(rsp_status),
    .rsp_data(rsp_data)
  );

  // CORE CLOCK DOMAIN
  dwc_reg_bank u_bank (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_reset_core_n),
    .req_toggle(req_toggle),
    .req_register(req_register),
    .req_write(req_write),
    .req_data(req_data),
    .ack_toggle(ack_toggle),
    .rsp_status(rsp_status),
    .rsp_data(rsp_data),
    .busy(busy),
    .header_open(header_open),
    .access_pending(access_pending),
    .discarding(discarding),
    .order_error(order_error),
    .frame_error(frame_error),
    .empty_layer_done(empty_layer_done),
    .result_layer_done(result_layer_done),
    .result_beat(result_beat),
    .live_channels(live_channels),
    .enable(enable),
    .check_order(check_order)
  );

endmodule
