// Engine registers and the core side of the ring access handshake.
module dwc_reg_bank
  import dwc_ring_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,       // synchronized core reset
  input  logic        ring_rst_n,       // ring reset, synchronized to clk

  // RING HANDSHAKE
  input  logic        req_toggle,       // ring_clk domain
  input  logic [7:0]  req_register,     // ring_clk domain, held while a request is open
  input  logic        req_write,
  input  logic [31:0] req_data,
  output logic        ack_toggle,
  output logic [2:0]  rsp_status,
  output logic [31:0] rsp_data,

  // ENGINE
  input  logic        busy,
  input  logic        header_open,      // a header can move in this cycle
  output logic        access_pending,
  input  logic        discarding,
  input  logic        order_error,
  input  logic        frame_error,
  input  logic        empty_layer_done,
  input  logic        result_layer_done,
  input  logic        result_beat,
  input  logic [9:0]  live_channels,
  output logic        enable,
  output logic        check_order
);

  logic        handshake_ok;
  logic        req_seen;
  logic        ctrl_write;
  logic        execute;
  logic [2:0]  access_status;
  logic [31:0] read_value;
  logic        write_done;

  logic [1:0]  ctrl;
  logic        order_err;
  logic        frame_err;
  logic [31:0] layers;
  logic [31:0] result_beats;
  logic [31:0] scratch;

  // HANDSHAKE
  // Either reset holds the acknowledge at 0 and the request copy in reset, so
  // that both toggles are 0 when the two sides start again. Each reset holds
  // this side within three clk cycles, before a request that the ring side
  // drops in the same reset can get through the synchronizer, which needs
  // two ring_clk cycles and two clk cycles. That order stops the drop from
  // looking like a new request, and it holds while a clk period is shorter
  // than two ring_clk periods.
  assign handshake_ok = core_rst_n && ring_rst_n;

  dwc_sync u_req_sync (
    .clk(clk),
    .rst_n(handshake_ok),
    .async_in(req_toggle),
    .sync_out(req_seen)
  );

  // A CTRL write waits while a header can move, so that its BUSY answer and
  // the header agree. Every pending access holds headers back for the cycle
  // after, in which the write then executes.
  assign access_pending = handshake_ok && (req_seen != ack_toggle);
  assign ctrl_write = req_write && (req_register == REG_CTRL);
  assign execute = access_pending && !(ctrl_write && header_open);

  // The response changes only together with the acknowledge, and the ring
  // side reads it only while the synchronized acknowledge closes the handshake.
  always_ff @(posedge clk) begin
    if (!handshake_ok) begin
      ack_toggle <= 1'b0;
    end else if (execute) begin
      ack_toggle <= req_seen;
      rsp_status <= access_status;
      rsp_data <= read_value;
    end
  end

  // DECODE
  always_comb begin
    read_value = '0;
    access_status = STATUS_OK;
    case (req_register)
      REG_ID: begin
        read_value = ID_VALUE;
        if (req_write) access_status = STATUS_ERROR;
      end
      REG_CTRL: begin
        read_value = {30'd0, ctrl};
        if (req_write && busy) access_status = STATUS_BUSY;
      end
      REG_STATUS: begin
        read_value = {28'd0, discarding, frame_err, order_err, busy};
      end
      REG_LAYERS: begin
        read_value = layers;
        if (req_write) access_status = STATUS_ERROR;
      end
      REG_RESULT_BEATS: begin
        read_value = result_beats;
        if (req_write) access_status = STATUS_ERROR;
      end
      REG_LIVE: begin
        read_value = {22'd0, live_channels};
        if (req_write) access_status = STATUS_ERROR;
      end
      REG_SCRATCH: begin
        read_value = scratch;
      end
      default: begin
        access_status = STATUS_ERROR;
      end
    endcase
  end

  assign write_done = execute && req_write && (access_status == STATUS_OK);

  // REGISTERS
  // An engine flag set in the same cycle as its write-1-to-clear stays set.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ctrl <= CTRL_RESET;
      order_err <= 1'b0;
      frame_err <= 1'b0;
      layers <= '0;
      result_beats <= '0;
      scratch <= '0;
    end else begin
      if (write_done && req_register == REG_CTRL) begin
        ctrl <= req_data[1:0];
      end

      if (order_error) begin
        order_err <= 1'b1;
      end else if (write_done && req_register == REG_STATUS && req_data[1]) begin
        order_err <= 1'b0;
      end

      if (frame_error) begin
        frame_err <= 1'b1;
      end else if (write_done && req_register == REG_STATUS && req_data[2]) begin
        frame_err <= 1'b0;
      end

      layers <= layers + 32'(empty_layer_done) + 32'(result_layer_done);

      if (result_beat) begin
        result_beats <= result_beats + 32'd1;
      end

      if (write_done && req_register == REG_SCRATCH) begin
        scratch <= req_data;
      end
    end
  end

  assign enable = ctrl[0];
  assign check_order = ctrl[1];

endmodule
