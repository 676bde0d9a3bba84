// Descriptor store, one 256x128 SRAM.
module dwc_desc_sram (
  input  logic         clk,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 u_ram (
    .clk(clk),
    .ce_in(read | write),
    .we_in(write),
    .addr_in(addr),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
