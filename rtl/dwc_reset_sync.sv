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

  // Both arms of the test bypass keep nets of their own, so that synthesis
  // does not fold the select into one gate with the reset logic, where a held
  // test_mode could no longer be seen to cut the pin off from the registers.
  (* keep *) logic bypass;
  (* keep *) logic synchronized;

  assign bypass = test_mode && rst_in_n;
  assign synchronized = !test_mode && sync;
  assign rst_out_n = bypass || synchronized;

endmodule
