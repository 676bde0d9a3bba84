// Register ring node: an eight-cycle byte pipeline that answers the frames addressed to it.
module dwc_ring_node
  import dwc_ring_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,       // ring reset, synchronized to ring_clk
  input  logic        core_rst_n,       // core reset, synchronized to ring_clk

  // RING
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // CORE HANDSHAKE
  output logic        req_toggle,
  output logic [7:0]  req_register,
  output logic        req_write,
  output logic [31:0] req_data,
  input  logic        ack_toggle,       // clk domain
  input  logic [2:0]  rsp_status,       // clk domain, stable while the handshake is closed
  input  logic [31:0] rsp_data
);

  localparam int STAGES = 8;
  localparam int LAST_POSITION = 6;
  localparam int LAST_READ_POSITION = 3;

  logic [7:0]  byte_data [STAGES];
  logic [STAGES-1:0] byte_valid;
  logic [7:0]  out_byte;

  logic        handshake_ok;
  logic        ack_seen;
  logic        handshake_open;
  logic [2:0]  refused_status;

  logic [2:0]  in_position;
  logic [1:0]  in_op;
  logic        in_hop_zero;
  logic        in_read_wait;      // read for this node not yet sent or refused
  logic        in_launched;
  logic        in_hit;            // core reset seen after the read was sent
  logic        in_reset_seen;     // core reset seen while the frame arrives
  logic [2:0]  in_status;

  logic        frame_start;
  logic        frame_end;
  logic        read_request;
  logic        read_launch;
  logic        read_refused;
  logic        write_request;
  logic        write_launch;
  logic        launch;
  logic [7:0]  read_register;

  logic        out_active;
  logic [2:0]  out_count;         // byte of the answered frame at the last stage
  logic        out_answer;
  logic        out_forward;
  logic        out_read;
  logic        out_access;
  logic        out_follow;        // response not yet taken from the core side
  logic        out_final;
  logic        out_hit;
  logic [2:0]  out_status;
  logic [31:0] out_data;

  logic        commit;
  logic        reset_seen;        // core reset seen since the access was sent
  logic        response_ready;    // acknowledge seen, response held on the core side
  logic [2:0]  status_now;
  logic [31:0] data_now;
  logic [1:0]  data_index;

  // HANDSHAKE
  assign handshake_ok = ring_rst_n && core_rst_n;

  dwc_sync u_ack_sync (
    .clk(ring_clk),
    .rst_n(handshake_ok),
    .async_in(ack_toggle),
    .sync_out(ack_seen)
  );

  assign handshake_open = req_toggle != ack_seen;
  assign refused_status = (core_rst_n && !in_reset_seen) ? STATUS_RETRY : STATUS_IN_RESET;

  // INPUT SIDE
  assign frame_start = ring_in_valid && (in_position == 3'd0);
  assign frame_end = ring_in_valid && (in_position == 3'(LAST_POSITION));

  // A read leaves after byte 1, or up to two bytes later while the previous
  // access is still open, so that at 200 MHz a read right behind a write for
  // this node is not refused.
  assign read_request = ring_in_valid && in_read_wait
                        && (in_position != 3'd0) && (in_position <= 3'(LAST_READ_POSITION));
  // An access whose frame was arriving when the core reset came is not
  // launched, even where the ring side has seen the release by then: it was
  // in flight when the reset was asserted, so it is answered as in reset.
  assign read_launch = read_request && handshake_ok && !handshake_open && !in_reset_seen;
  assign read_refused = read_request && !read_launch
                        && (!core_rst_n || in_reset_seen || (in_position == 3'(LAST_READ_POSITION)));

  // A write leaves only once byte 6 has arrived, because a shorter
  // remainder must not be executed.
  assign write_request = frame_end && in_hop_zero && (in_op == OP_WRITE);
  assign write_launch = write_request && handshake_ok && !handshake_open && !in_reset_seen;

  assign launch = read_launch || write_launch;

  always_comb begin
    case (in_position)
      3'd1: read_register = ring_in_data;
      3'd2: read_register = byte_data[0];
      default: read_register = byte_data[1];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_position <= '0;
      in_op <= OP_RESPONSE;
      in_hop_zero <= 1'b0;
      in_read_wait <= 1'b0;
      in_launched <= 1'b0;
      in_hit <= 1'b0;
      in_reset_seen <= 1'b0;
      in_status <= STATUS_OK;
    end else begin
      if (frame_start) begin
        in_reset_seen <= !core_rst_n;
      end else if (!core_rst_n) begin
        in_reset_seen <= 1'b1;
      end

      if (!ring_in_valid || frame_end) begin
        in_position <= '0;
      end else begin
        in_position <= in_position + 3'd1;
      end

      if (frame_start) begin
        in_op <= ring_in_data[7:6];
        in_hop_zero <= ring_in_data[5:0] == 6'd0;
        in_read_wait <= (ring_in_data[7:6] == OP_READ) && (ring_in_data[5:0] == 6'd0);
        in_launched <= 1'b0;
        in_hit <= 1'b0;
      end else if (read_launch || read_refused) begin
        in_read_wait <= 1'b0;
        in_launched <= read_launch;
        in_status <= refused_status;
      end else if (in_launched && !core_rst_n) begin
        in_hit <= 1'b1;
      end
    end
  end

  // REQUEST
  // The request fields have no reset, so that a ring reset cannot change them
  // under an access that the core side is about to execute.
  always_ff @(posedge ring_clk) begin
    if (!handshake_ok) begin
      req_toggle <= 1'b0;
    end else if (launch) begin
      req_toggle <= !req_toggle;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (launch) begin
      req_write <= write_launch;
      req_register <= write_launch ? byte_data[4] : read_register;
      req_data <= {byte_data[0], byte_data[1], byte_data[2], byte_data[3]};
    end
  end

  // ANSWER
  // The frame record moves to the output side when byte 6 arrives, one cycle
  // before byte 0 reaches the last stage. The response is taken from the core
  // side in the first cycle in which the synchronized acknowledge closes the
  // handshake, and kept, so that a later reset of the core side, which clears
  // its acknowledge, cannot turn an executed access into one not yet
  // answered. Only ring_clk registers and synchronizer outputs decide the
  // status.
  //
  // The acknowledge has passed its synchronizer at most three ring cycles
  // after the request at 200 MHz against 1.125 GHz, and at most five with
  // both clocks at 100 MHz, or six for a CTRL write that waits a cycle for a
  // header. A read leaves five cycles before its byte 2 is formed and a write
  // six cycles before its status, so both are in time.
  assign commit = out_active && out_read && (out_count == 3'd2);
  assign reset_seen = out_hit || !core_rst_n;
  assign response_ready = out_follow && !handshake_open;
  assign data_now = out_follow ? rsp_data : out_data;
  assign data_index = 2'(out_count - 3'd2);

  always_comb begin
    if (out_access && !out_final && reset_seen) begin
      status_now = STATUS_IN_RESET;
    end else if (out_follow && handshake_open) begin
      status_now = STATUS_IN_RESET;
    end else if (out_follow) begin
      status_now = rsp_status;
    end else begin
      status_now = out_status;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_active <= 1'b0;
      out_count <= '0;
      out_answer <= 1'b0;
      out_forward <= 1'b0;
      out_read <= 1'b0;
      out_access <= 1'b0;
      out_follow <= 1'b0;
      out_final <= 1'b0;
      out_hit <= 1'b0;
      out_status <= STATUS_OK;
      out_data <= '0;
    end else if (frame_end) begin
      out_active <= 1'b1;
      out_count <= '0;
      out_answer <= in_hop_zero && (in_op != OP_RESPONSE);
      out_forward <= !in_hop_zero && ((in_op == OP_READ) || (in_op == OP_WRITE));
      out_read <= in_hop_zero && (in_op == OP_READ);
      out_access <= in_launched || write_launch;
      out_follow <= in_launched || write_launch;
      out_final <= 1'b0;
      out_hit <= in_hit || (in_launched && !core_rst_n);
      case (in_op)
        OP_READ: out_status <= in_status;
        OP_WRITE: out_status <= refused_status;
        default: out_status <= STATUS_ERROR;
      endcase
    end else begin
      if (out_active) begin
        out_count <= out_count + 3'd1;
      end

      if (out_active && (out_count == 3'(LAST_POSITION))) begin
        out_active <= 1'b0;
      end

      if (out_active && !core_rst_n) begin
        out_hit <= 1'b1;
      end

      if (commit) begin
        out_final <= 1'b1;
      end

      if (response_ready && !reset_seen) begin
        out_data <= rsp_data;
      end

      if (commit) begin
        out_follow <= 1'b0;
        out_status <= status_now;
      end else if (response_ready && !reset_seen) begin
        out_follow <= 1'b0;
        out_status <= rsp_status;
      end
    end
  end

  // PIPELINE
  always_comb begin
    out_byte = byte_data[6];
    if (out_active) begin
      case (out_count)
        3'd0: begin
          if (out_answer) begin
            out_byte = {OP_RESPONSE, 6'd0};
          end else if (out_forward) begin
            out_byte = byte_data[6] - 8'd1;
          end
        end
        3'd2, 3'd3, 3'd4, 3'd5: begin
          if (out_answer && out_read && (status_now == STATUS_OK)) begin
            out_byte = data_now[8*data_index +: 8];
          end
        end
        3'd6: begin
          if (out_answer) begin
            out_byte = {5'd0, status_now};
          end
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_valid <= '0;
      for (int i = 0; i < STAGES; i++) begin
        byte_data[i] <= '0;
      end
    end else begin
      byte_valid <= {byte_valid[STAGES-2:0], ring_in_valid};
      byte_data[0] <= ring_in_data;
      for (int i = 1; i < STAGES - 1; i++) begin
        byte_data[i] <= byte_data[i-1];
      end
      byte_data[STAGES-1] <= out_byte;
    end
  end

  // The synchronized ring reset also gates the valid output, so that no byte
  // leaves in the cycle before the edge at which the node resets.
  assign ring_out_data = byte_data[STAGES-1];
  assign ring_out_valid = byte_valid[STAGES-1] && ring_rst_n;

endmodule
