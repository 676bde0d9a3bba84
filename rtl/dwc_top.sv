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

endmodule
