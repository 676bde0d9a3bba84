// Convolution slice: line buffers, window, pattern crossbar, lanes and requantize.
module dwc_slice
  import dwc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,            // synchronous, from a top register

  // LINE-BUFFER FILL
  input  logic                    fill_valid,
  input  logic [1:0]              fill_bank,
  input  logic [7:0]              fill_addr,
  input  logic [WORD_BITS-1:0]    fill_data,

  // COMMAND
  input  logic                    cmd_read,
  input  logic [7:0]              cmd_addr,
  input  logic [5:0]              cmd_banks,
  input  logic [2:0]              cmd_rows,
  input  logic                    cmd_emit,
  input  logic                    cmd_desc_valid,
  input  logic [3:0]              cmd_desc_slot,
  input  logic [ENTRY_BITS-1:0]   cmd_desc_data,

  // RESULTS
  output logic                    pix_valid,
  output logic [WORD_BITS-1:0]    pix_data,

  // TEST
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  assign pix_valid = 1'b0;
  assign pix_data = '0;
  assign scan_out = '0;

endmodule
