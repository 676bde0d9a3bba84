// Result staging bank, one 64x256 SRAM.
module dwc_stage_sram (
  input  logic         clk,
  input  logic         read,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_64x256 u_ram (
    .clk(clk),
    .ce_in(read | write),
    .we_in(write),
    .addr_in(addr),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
