// Two-stage pass-through of the matrix engine's fabric bus and its credit.
module dwc_fabric
  import dwc_pkg::*;
(
  input  logic                   clk,

  // SOUTH
  input  logic [FABRIC_BITS-1:0] fab_s_data,
  input  logic                   fab_s_valid,
  output logic                   fab_s_credit,

  // NORTH
  output logic [FABRIC_BITS-1:0] fab_n_data,
  output logic                   fab_n_valid,
  input  logic                   fab_n_credit
);

  logic [FABRIC_BITS-1:0] stage1_data;    // south strip
  logic                   stage1_valid;
  logic [FABRIC_BITS-1:0] stage2_data;    // north strip
  logic                   stage2_valid;
  logic                   credit_stage1;  // north strip
  logic                   credit_stage2;  // south strip

  // No reset and no clock gate, because a core reset must not drop a beat or
  // a credit of the link. Its owner flushes the stages from its own reset.
  always_ff @(posedge clk) begin
    stage1_data <= fab_s_data;
    stage1_valid <= fab_s_valid;
    stage2_data <= stage1_data;
    stage2_valid <= stage1_valid;
  end

  always_ff @(posedge clk) begin
    credit_stage1 <= fab_n_credit;
    credit_stage2 <= credit_stage1;
  end

  assign fab_n_data = stage2_data;
  assign fab_n_valid = stage2_valid;
  assign fab_s_credit = credit_stage2;

endmodule
