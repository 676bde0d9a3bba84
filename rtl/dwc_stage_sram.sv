// Result staging bank, one 64x256 SRAM.
module dwc_stage_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // CLOCK GATE
  // The macro draws most of its power on its clock pin whether or not it is
  // enabled, so its clock stops in every cycle without an access.
  logic ram_clk;

  dwc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(read | write),
    .test_enable(scan_en),
    .gated_clk(ram_clk)
  );

  fakeram7_64x256 u_ram (
    .clk(ram_clk),
    .ce_in(read | write),
    .we_in(write),
    .addr_in(addr),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
