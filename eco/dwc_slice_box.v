// Ports of the hardened slice, a box in the top's netlists.
(* blackbox *)
module dwc_slice (clk, rst_n, fill_valid, fill_bank, fill_addr, fill_data, cmd_read, cmd_addr, cmd_banks, cmd_rows,
    cmd_emit, cmd_desc_valid, cmd_desc_slot, cmd_desc_data, pix_valid, pix_data, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input fill_valid;
  input [1:0] fill_bank;
  input [7:0] fill_addr;
  input [63:0] fill_data;
  input cmd_read;
  input [7:0] cmd_addr;
  input [5:0] cmd_banks;
  input [2:0] cmd_rows;
  input cmd_emit;
  input cmd_desc_valid;
  input [3:0] cmd_desc_slot;
  input [88:0] cmd_desc_data;
  output pix_valid;
  output [63:0] pix_data;
  input scan_en;
  input test_mode;
  input [11:0] scan_in;
  output [11:0] scan_out;
endmodule
