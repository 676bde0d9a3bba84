// Three-row window around the centre word of an emit.
module dwc_slice_window
  import dwc_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,

  input  logic                          read,           // SRAM data cycle of a read
  input  logic [7:0]                    read_addr,
  input  logic [2:0][WORD_BITS-1:0]     row_data,
  input  logic                          emit,           // same cycle as its own read

  output logic [3:0]                    centre_slot,
  output logic                          centre_first,   // centre is word 0 of its slot
  output logic [2:0][WORD_BITS/8+1:0][7:0] window       // columns left, centre word, right
);

  localparam int PIXELS = WORD_BITS / 8;

  // CLOCK GATES
  logic read_clk;
  logic emit_clk;

  dwc_clock_gate u_read_gate (
    .clk(clk),
    .enable(read),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  dwc_clock_gate u_emit_gate (
    .clk(clk),
    .enable(emit),
    .test_enable(scan_en),
    .gated_clk(emit_clk)
  );

  // LATEST WORDS
  // The latest word read is the centre for an emit in this cycle, and its
  // left neighbour is the last pixel of the word before it.
  logic [2:0][PIXELS-1:0][7:0] centre;
  logic [2:0][7:0]             before_centre;
  logic                        read_first;

  assign read_first = read_addr[3:0] == '0;

  always_ff @(posedge read_clk) begin
    for (int row = 0; row < 3; row++) begin
      before_centre[row] <= centre[row][PIXELS-1];
    end
    centre <= row_data;
    centre_slot <= read_addr[7:4];
    centre_first <= read_first;
  end

  // EMIT WINDOW
  always_ff @(posedge emit_clk) begin
    for (int row = 0; row < 3; row++) begin
      window[row][0] <= centre_first ? '0 : before_centre[row];
      for (int column = 0; column < PIXELS; column++) begin
        window[row][column + 1] <= centre[row][column];
      end
      window[row][PIXELS + 1] <= read && !read_first ? row_data[row][7:0] : '0;
    end
  end

endmodule
