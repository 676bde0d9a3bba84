// Channel scheduler: descriptor store, pattern lists, rank walk and descriptor issue.
module dwc_top_scheduler
  import dwc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reset_pin_n,      // holds the checks off until rst_n has settled
  input  logic                  scan_en,

  // DESCRIPTOR BEATS
  input  logic                  beat_header,
  input  logic                  beat_desc,
  input  logic [7:0]            beat_desc_index,
  input  logic                  beat_desc_upper,
  input  logic [BEAT_BITS-1:0]  beat_data,

  // LAYERS
  input  logic                  layer_push,
  input  logic [8:0]            layer_live_m1,
  output logic                  sram_free,

  // LANE WEIGHT STORE STATE
  output logic [SLOTS-1:0]      entry_ready,      // entry holds its group's descriptors
  output logic [SLOTS-1:0]      entry_parity,     // group parity of that entry
  input  logic                  release_entry,
  input  logic [3:0]            release_slot,

  // DESCRIPTOR ISSUE, ONE COPY PER SLICE
  output logic                  slice_desc_valid [SLICES],
  output logic [3:0]            slice_desc_slot [SLICES],
  output logic [ENTRY_BITS-1:0] slice_desc_data [SLICES]
);

  localparam int LINK_LSB = 55;         // link in reserved bits [63:55]

  // LIST STATE
  logic [8:0]   heads [8];
  logic [9:0]   counts [8];
  logic [1:0]   count_add [8];
  logic         count_clear;
  logic         push_delayed;
  logic [7:0]   nonempty;

  // SRAM PORTS
  logic         read_even;
  logic         read_odd;
  logic [7:0]   addr_even;
  logic [7:0]   addr_odd;
  logic [127:0] write_even;
  logic [127:0] write_odd;
  logic [127:0] data_even;
  logic [127:0] data_odd;

  // LIST BUILD
  logic [2:0]   pattern_low;
  logic [2:0]   pattern_high;
  logic         live_low;
  logic         live_high;
  logic [8:0]   channel_low;
  logic [8:0]   channel_high;
  logic [8:0]   link_low;
  logic [8:0]   link_high;

  // WALK
  logic         walk_active;
  logic         layer_pending;
  logic [8:0]   walk_live_m1;
  logic [9:0]   rank;
  logic         walk_parity;
  logic [2:0]   pattern;
  logic [9:0]   remain;             // reads left in the pattern, the next one included
  logic         from_link;          // next address is the link being read out
  logic [8:0]   pointer;
  logic         read_bank;          // SRAM read in the previous cycle
  logic [8:0]   link_out;
  logic [8:0]   next_address;
  logic [3:0]   rank_slot;
  logic         slot_start;
  logic         real_rank;
  logic         group_end;
  logic         layer_end;
  logic         issue;
  logic         issue_read;
  logic [2:0]   first_pattern;
  logic [2:0]   following_pattern;
  logic [SLOTS-1:0] entry_busy;

  // DESCRIPTOR PIPELINE
  logic         issued_valid;
  logic         issued_real;
  logic [1:0]   issued_slice;
  logic [3:0]   issued_slot;
  logic         issued_slot_end;
  logic         fetch_clk;
  logic         fetch_valid;
  logic [1:0]   fetch_slice;
  logic [3:0]   fetch_slot;
  logic         fetch_slot_end;
  logic [ENTRY_BITS-1:0] fetch_data;
  logic [127:0] fetch_word;
  logic         deliver_slot_end;
  logic [3:0]   deliver_slot;

  // LIST BUILD
  // Each descriptor is written with a link to the previous live channel of its
  // pattern, so a pattern's list runs from its head down the channel numbers.
  assign pattern_low = beat_data[34:32];
  assign pattern_high = beat_data[162:160];
  assign live_low = |beat_data[31:0];
  assign live_high = beat_desc_upper && (|beat_data[159:128]);
  assign channel_low = {beat_desc_index, 1'b0};
  assign channel_high = {beat_desc_index, 1'b1};
  assign link_low = heads[pattern_low];
  assign link_high = (live_low && pattern_low == pattern_high) ? channel_low : heads[pattern_high];

  always_comb begin
    write_even = beat_data[127:0];
    write_even[LINK_LSB +: 9] = link_low;
    write_odd = beat_data[255:128];
    write_odd[LINK_LSB +: 9] = link_high;
  end

  // The counts run a cycle behind the beats, which the walk start allows for.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_clear <= 1'b0;
      for (int p = 0; p < 8; p++) begin
        count_add[p] <= '0;
      end
    end else begin
      count_clear <= beat_header;
      for (int p = 0; p < 8; p++) begin
        count_add[p] <= {1'b0, beat_desc && live_low && pattern_low == 3'(p)}
                        + {1'b0, beat_desc && live_high && pattern_high == 3'(p)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        counts[p] <= '0;
      end
    end else if (count_clear) begin
      for (int p = 0; p < 8; p++) begin
        counts[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        counts[p] <= counts[p] + {8'd0, count_add[p]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_desc) begin
      if (live_low) begin
        heads[pattern_low] <= channel_low;
      end
      if (live_high) begin
        heads[pattern_high] <= channel_high;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      nonempty[p] = (counts[p] != '0);
    end
  end

  // PATTERN ORDER
  always_comb begin
    first_pattern = '0;
    for (int p = 7; p >= 0; p--) begin
      if (nonempty[p]) begin
        first_pattern = 3'(p);
      end
    end
    following_pattern = pattern;
    for (int p = 7; p >= 0; p--) begin
      if (nonempty[p] && 3'(p) > pattern) begin
        following_pattern = 3'(p);
      end
    end
  end

  // WALK
  // One rank a cycle. The address of the next rank is the link read out in
  // this cycle, so the SRAM output reaches both SRAM address inputs through
  // two multiplexers. The link is kept in pointer when the walk waits.
  assign link_out = read_bank ? data_odd[LINK_LSB +: 9] : data_even[LINK_LSB +: 9];
  assign next_address = from_link ? link_out : pointer;

  assign rank_slot = rank[5:2];
  assign slot_start = (rank[1:0] == 2'd0);
  assign real_rank = (rank[8:0] <= walk_live_m1);
  assign layer_end = (rank[8:0] == {walk_live_m1[8:2], 2'b11});
  assign group_end = layer_end || (rank[5:0] == 6'd63);
  assign issue = walk_active && !(slot_start && entry_busy[rank_slot]);
  assign issue_read = issue && real_rank;
  assign sram_free = !walk_active && !layer_pending && !push_delayed && !layer_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      layer_pending <= 1'b0;
      push_delayed <= 1'b0;
      rank <= '0;
      walk_parity <= 1'b0;
      from_link <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      push_delayed <= layer_push;
      if (push_delayed) begin
        layer_pending <= 1'b1;
      end

      if (!walk_active && layer_pending) begin
        walk_active <= 1'b1;
        layer_pending <= 1'b0;
        rank <= '0;
        from_link <= 1'b0;
      end else if (issue) begin
        rank <= rank + 10'd1;
        if (group_end) begin
          walk_parity <= !walk_parity;
        end
        if (layer_end) begin
          walk_active <= 1'b0;
        end
        if (issue_read) begin
          from_link <= (remain != 10'd1);
        end else begin
          from_link <= 1'b0;
        end
      end else begin
        from_link <= 1'b0;
      end

      read_bank <= next_address[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!walk_active && layer_pending) begin
      pattern <= first_pattern;
      pointer <= heads[first_pattern];
      remain <= counts[first_pattern];
    end else if (issue_read) begin
      if (remain != 10'd1) begin
        remain <= remain - 10'd1;
      end else begin
        pattern <= following_pattern;
        pointer <= heads[following_pattern];
        remain <= counts[following_pattern];
      end
    end else if (from_link) begin
      pointer <= link_out;
    end
  end

  // The walk of the previous layer has ended before the next header is taken.
  always_ff @(posedge clk) begin
    if (layer_push) begin
      walk_live_m1 <= layer_live_m1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_pin_n !== 1'b1)
                   !(layer_push && (walk_active || layer_pending || push_delayed)));

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_busy <= '0;
      entry_ready <= '0;
      entry_parity <= '0;
    end else begin
      if (issue && slot_start) begin
        entry_busy[rank_slot] <= 1'b1;
        entry_parity[rank_slot] <= walk_parity;
      end
      if (deliver_slot_end) begin
        entry_ready[deliver_slot] <= 1'b1;
      end
      if (release_entry) begin
        entry_busy[release_slot] <= 1'b0;
        entry_ready[release_slot] <= 1'b0;
      end
    end
  end

  // DESCRIPTOR SRAMS
  assign read_even = issue_read && !next_address[0];
  assign read_odd = issue_read && next_address[0];
  assign addr_even = beat_desc ? beat_desc_index : next_address[8:1];
  assign addr_odd = beat_desc ? beat_desc_index : next_address[8:1];

  dwc_desc_sram u_desc_even (
    .clk(clk),
    .scan_en(scan_en),
    .read(read_even),
    .write(beat_desc),
    .addr(addr_even),
    .write_data(write_even),
    .read_data(data_even)
  );

  dwc_desc_sram u_desc_odd (
    .clk(clk),
    .scan_en(scan_en),
    .read(read_odd),
    .write(beat_desc),
    .addr(addr_odd),
    .write_data(write_odd),
    .read_data(data_odd)
  );

  // DESCRIPTOR PIPELINE
  // Issue, SRAM read, fetch register, slice register: the descriptor is at the
  // slice pins three cycles after issue and in the lane weight store after five.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    issued_real <= issue_read;
    issued_slice <= rank[1:0];
    issued_slot <= rank_slot;
    issued_slot_end <= (rank[1:0] == 2'd3);
  end

  assign fetch_word = read_bank ? data_odd : data_even;

  dwc_clock_gate u_fetch_gate (
    .clk(clk),
    .enable(issued_valid),
    .test_enable(scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_slice <= issued_slice;
    fetch_slot <= issued_slot;
    fetch_slot_end <= issued_slot_end;
    if (issued_real) begin
      fetch_data <= {1'b1, fetch_word[116:112], fetch_word[111:96], fetch_word[95:64],
                     fetch_word[34:32], fetch_word[31:0]};
    end else begin
      fetch_data <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      deliver_slot_end <= 1'b0;
    end else begin
      fetch_valid <= issued_valid;
      deliver_slot_end <= fetch_valid && fetch_slot_end;
    end
  end

  always_ff @(posedge clk) begin
    deliver_slot <= fetch_slot;
  end

  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    logic                  deliver_clk;
    logic                  deliver;
    logic [3:0]            slot;
    logic [ENTRY_BITS-1:0] data;

    assign deliver = fetch_valid && (fetch_slice == 2'(i));

    dwc_clock_gate u_deliver_gate (
      .clk(clk),
      .enable(deliver),
      .test_enable(scan_en),
      .gated_clk(deliver_clk)
    );

    always_ff @(posedge deliver_clk) begin
      slot <= fetch_slot;
      data <= fetch_data;
    end

    assign slice_desc_slot[i] = slot;
    assign slice_desc_data[i] = data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_desc_valid[i] <= 1'b0;
      end else begin
        slice_desc_valid[i] <= deliver;
      end
    end
  end

  // A slot is loaded only once its entry has been released.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_pin_n !== 1'b1)
                   !(issue && slot_start && entry_busy[rank_slot]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_pin_n !== 1'b1)
                   !(beat_desc && issue_read));

endmodule
