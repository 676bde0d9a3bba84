// Reset synchronizer that synchronizes both edges of an active-low reset.
module dwc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,         // asynchronous reset pin
  input  logic test_mode,        // pin acts directly in test
  output logic rst_out_n
);

  logic meta;
  logic sync;

  // Assertion is synchronized as well as release, because the output is
  // used as a synchronous reset and an unsynchronized edge could split it.
  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    sync <= meta;
  end

  assign rst_out_n = test_mode ? rst_in_n : sync;

endmodule
