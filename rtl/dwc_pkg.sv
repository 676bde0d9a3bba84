// Shared sizes, formats and latencies of the DWC engine.
package dwc_pkg;

  // SIZING
  localparam int LANES = 8;              // output pixels per slice and cycle, 6 to 8
  localparam int SLICES = 4;
  localparam int SLOTS = 16;             // channel slots per slice and group
  localparam int WORDS = 16;             // 8-pixel words per slot row, 128 pixels
  localparam int CHANNELS = 512;
  localparam int BANKS = 4;              // line-buffer banks per slice

  // STREAMS
  localparam int BEAT_BITS = 256;
  localparam int KEEP_BITS = 32;
  localparam int USER_BITS = 11;         // {rank[8:0], beat type[1:0]}
  localparam int WORD_BITS = 64;         // one slice's share of a beat

  localparam logic [1:0] BEAT_PIXEL = 2'd0;
  localparam logic [1:0] BEAT_HEADER = 2'd1;
  localparam logic [1:0] BEAT_DESCRIPTOR = 2'd2;

  // FABRIC
  localparam int FABRIC_BITS = 512;

  // SCAN
  localparam int SLICE_CHAINS = 12;
  localparam int TOP_CHAINS = 10;        // core clock chains of the top's own flops
  localparam int RING_CHAINS = 1;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS + RING_CHAINS;

  // LATENCIES
  // Emit command at the slice pins to its result word at pix_data. Fewer
  // lanes than pixels add a second lane cycle and the output packing.
  localparam int SLICE_LATENCY = LANES == 8 ? 9 : 11;

  // DESCRIPTORS
  localparam int ENTRY_BITS = 89;        // {live, shift, scale, bias, pattern, w3, w2, w1, w0}

  typedef struct packed {
    logic live;
    logic [4:0] shift;
    logic [15:0] scale;
    logic signed [31:0] bias;
    logic [2:0] pattern;
    logic signed [7:0] w3;
    logic signed [7:0] w2;
    logic signed [7:0] w1;
    logic signed [7:0] w0;
  } entry_t;

endpackage
