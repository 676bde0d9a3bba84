// Bench probe: a FRAME_ERR set and its write-1-to-clear in one clk cycle.
module dwc_tb_meet (
  input logic        clk,
  input logic        core_rst_n,
  input logic        frame_error,
  input logic        write_done,
  input logic [7:0]  req_register,
  input logic [31:0] req_data,
  input logic        frame_err
);

  int needed = 0;                            // +meet_min, meetings the run must reach
  int meetings = 0;
  int cleared = 0;
  logic met = 1'b0;

  initial begin
    if ($value$plusargs("meet_min=%d", needed)) begin end
  end

  // Sampled mid-cycle, so that the inputs are those of the next edge and the
  // register is read after it.
  always @(negedge clk) begin
    if (met && frame_err !== 1'b1) begin
      cleared++;
      $display("MISMATCH at %0.3f ns: FRAME_ERR cleared by a write in the cycle that set it", $realtime);
    end
    met = core_rst_n && frame_error && write_done && req_register == 8'd2 && req_data[2];
    if (met) begin
      meetings++;
      $display("probe: FRAME_ERR set and written 1 at the clk edge after %0.3f ns", $realtime);
    end
  end

  final begin
    if (cleared > 0 || meetings < needed) begin
      $display("probe: %0d meetings of a FRAME_ERR set and its clear, %0d needed, %0d cleared the bit", meetings, needed, cleared);
      $display("BENCH FAIL");
    end
  end

endmodule

bind dwc_reg_bank dwc_tb_meet u_meet (
  .clk(clk),
  .core_rst_n(core_rst_n),
  .frame_error(frame_error),
  .write_done(write_done),
  .req_register(req_register),
  .req_data(req_data),
  .frame_err(frame_err)
);
