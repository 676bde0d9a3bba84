// Small queue of layer sizes between two stages of the top.
module dwc_top_layer_fifo #(
  parameter int DEPTH = 2,
  parameter int BITS = 24
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            reset_pin_n,    // holds the checks off until rst_n has settled
  input  logic            push,
  input  logic [BITS-1:0] push_data,
  input  logic            pop,
  output logic            empty,
  output logic            full,
  output logic [BITS-1:0] head
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [BITS-1:0]       entries [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;

  assign empty = (count == '0);
  assign full = (count == DEPTH[INDEX_BITS:0]);
  assign head = entries[read_index];

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + (INDEX_BITS+1)'(push) - (INDEX_BITS+1)'(pop);
    end
  end

  // A push into a full queue or a pop from an empty one is a design fault.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_pin_n !== 1'b1)
                   !(push && full && !pop));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_pin_n !== 1'b1)
                   !(pop && empty));

endmodule
