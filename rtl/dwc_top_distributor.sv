// Input distributor: the registered beat and each slice's share of it.
module dwc_top_distributor
  import dwc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // ACCEPTED BEAT
  input  logic                 beat_open,       // act_tready
  input  logic [BEAT_BITS-1:0] act_tdata,
  input  logic [KEEP_BITS-1:0] act_tkeep,
  input  logic                 take_header,
  input  logic                 take_desc,
  input  logic                 take_pixel,
  input  logic [7:0]           desc_index,
  input  logic                 desc_upper,
  input  logic [1:0]           fill_bank,
  input  logic [7:0]           fill_addr,
  input  logic [3:0]           lane_mask,
  input  logic [7:0]           byte_mask,

  // REGISTERED BEAT, TO THE SCHEDULER
  output logic                 beat_header,
  output logic                 beat_desc,
  output logic [7:0]           beat_desc_index,
  output logic                 beat_desc_upper,
  output logic [BEAT_BITS-1:0] beat_data,

  // LINE-BUFFER FILL, ONE COPY PER SLICE
  output logic                 slice_fill_valid [SLICES],
  output logic [1:0]           slice_fill_bank [SLICES],
  output logic [7:0]           slice_fill_addr [SLICES],
  output logic [WORD_BITS-1:0] slice_fill_data [SLICES]
);

  logic                 beat_clk;
  logic [KEEP_BITS-1:0] beat_keep;
  logic                 beat_pixel;
  logic [1:0]           beat_bank;
  logic [7:0]           beat_addr;
  logic [3:0]           beat_lanes;
  logic [7:0]           beat_bytes;

  // INPUT REGISTER
  // The register loads in every cycle in which a beat may be taken, and the
  // registered beat type says whether one was. Its gate then sees no stream
  // input, which arrives too late in the cycle for the gate's setup.
  dwc_clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_open),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= act_tdata;
    beat_keep <= act_tkeep;
    beat_desc_index <= desc_index;
    beat_desc_upper <= desc_upper;
    beat_bank <= fill_bank;
    beat_addr <= fill_addr;
    beat_lanes <= lane_mask;
    beat_bytes <= byte_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_header <= 1'b0;
      beat_desc <= 1'b0;
      beat_pixel <= 1'b0;
    end else begin
      beat_header <= take_header;
      beat_desc <= take_desc;
      beat_pixel <= take_pixel;
    end
  end

  // SLICE SHARES
  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    logic                 fill_clk;
    logic [7:0]           kept;
    logic [1:0]           bank;
    logic [7:0]           addr;
    logic [WORD_BITS-1:0] data;

    assign kept = beat_keep[8*i +: 8] & beat_bytes & {8{beat_lanes[i]}};

    dwc_clock_gate u_fill_gate (
      .clk(clk),
      .enable(beat_pixel),
      .test_enable(scan_en),
      .gated_clk(fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      bank <= beat_bank;
      addr <= beat_addr;
      for (int b = 0; b < 8; b++) begin
        data[8*b +: 8] <= kept[b] ? beat_data[64*i + 8*b +: 8] : 8'd0;
      end
    end

    assign slice_fill_bank[i] = bank;
    assign slice_fill_addr[i] = addr;
    assign slice_fill_data[i] = data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_fill_valid[i] <= 1'b0;
      end else begin
        slice_fill_valid[i] <= beat_pixel;
      end
    end
  end

endmodule
