// Pattern crossbar: the four kept window pixels of every lane.
module dwc_slice_crossbar
  import dwc_pkg::*;
(
  input  logic                            clk,        // gated, stage 3
  input  logic [2:0]                      pattern,
  input  logic [2:0][LANES+1:0][7:0]      window,
  output logic [LANES-1:0][3:0][7:0]      operands
);

  // TAPS OF EACH PATTERN
  // Tap t lies at row t / 3 and column t % 3 of the 3x3 kernel.
  localparam int TAPS [8][4] = '{
    '{0, 1, 3, 4},
    '{1, 2, 4, 5},
    '{3, 4, 6, 7},
    '{4, 5, 7, 8},
    '{1, 3, 4, 5},
    '{1, 4, 5, 7},
    '{3, 4, 5, 7},
    '{1, 3, 4, 7}
  };

  logic [3:0][8:0] tap_select;

  always_comb begin
    for (int operand = 0; operand < 4; operand++) begin
      for (int tap = 0; tap < 9; tap++) begin
        tap_select[operand][tap] = TAPS[pattern][operand] == tap;
      end
    end
  end

  // OPERAND SELECT
  logic [LANES-1:0][3:0][7:0] selected;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int operand = 0; operand < 4; operand++) begin
        selected[lane][operand] = '0;
        for (int tap = 0; tap < 9; tap++) begin
          if (tap_select[operand][tap]) begin
            selected[lane][operand] |= window[tap / 3][lane + tap % 3];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    operands <= selected;
  end

endmodule
