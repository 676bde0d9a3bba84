// Frame fields, status codes and register numbers of the register ring.
package dwc_ring_pkg;

  // OPERATIONS
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // STATUS CODES
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_RETRY = 3'd1;
  localparam logic [2:0] STATUS_IN_RESET = 3'd2;
  localparam logic [2:0] STATUS_BUSY = 3'd3;
  localparam logic [2:0] STATUS_ERROR = 3'd4;

  // REGISTERS
  localparam logic [7:0] REG_ID = 8'd0;
  localparam logic [7:0] REG_CTRL = 8'd1;
  localparam logic [7:0] REG_STATUS = 8'd2;
  localparam logic [7:0] REG_LAYERS = 8'd3;
  localparam logic [7:0] REG_RESULT_BEATS = 8'd4;
  localparam logic [7:0] REG_LIVE = 8'd5;
  localparam logic [7:0] REG_SCRATCH = 8'd6;

  localparam logic [31:0] ID_VALUE = 32'h4457_4301;
  localparam logic [1:0] CTRL_RESET = 2'b11;

endpackage
