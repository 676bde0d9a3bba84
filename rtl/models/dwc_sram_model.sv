// Behavioural single-port SRAM that overwrites on write, for simulation only.
module dwc_sram_model #(
  parameter int BITS = 64,
  parameter int DEPTH = 256,
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 ce_in,
  input  logic                 we_in,
  input  logic [ADDR_BITS-1:0] addr_in,
  input  logic [BITS-1:0]      wd_in,
  output logic [BITS-1:0]      rd_out
);

  logic [BITS-1:0] mem [DEPTH];

  // An unknown address or write enable corrupts the whole array, and the
  // output is unknown in every cycle without an enabled read.
  always_ff @(posedge clk) begin
    if (!ce_in) begin
      rd_out <= 'x;
    end else if ($isunknown(we_in) || $isunknown(addr_in)) begin
      for (int i = 0; i < DEPTH; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
