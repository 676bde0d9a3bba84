// Position of a beat within a layer, counted word, slot, row and group.
module dwc_top_cursor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       step,
  input  logic [6:0] width_m1,        // W - 1
  input  logic [7:0] height_m1,       // H - 1
  input  logic [8:0] live_m1,         // live channels - 1

  output logic [3:0] word,
  output logic [3:0] slot,
  output logic [7:0] row,
  output logic [2:0] group,
  output logic       last_word,       // of the slot row
  output logic       last_slot,       // of the group
  output logic       last_row,        // of the group
  output logic       last_group,
  output logic       layer_end,       // last beat of the layer
  output logic [3:0] lane_mask,       // slices holding a channel in this slot
  output logic [7:0] byte_mask        // columns below W in this word
);

  // LAST POSITIONS
  assign last_word = (word == width_m1[6:3]);
  assign last_group = (group == live_m1[8:6]);
  assign last_slot = last_group ? (slot == live_m1[5:2]) : (slot == 4'd15);
  assign last_row = (row == height_m1);
  assign layer_end = last_word && last_slot && last_row && last_group;

  // MASKS
  always_comb begin
    lane_mask = 4'hf;
    if (last_group && last_slot) begin
      for (int i = 0; i < 4; i++) begin
        lane_mask[i] = (i <= live_m1[1:0]);
      end
    end

    byte_mask = 8'hff;
    if (last_word) begin
      for (int b = 0; b < 8; b++) begin
        byte_mask[b] = (b <= width_m1[2:0]);
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
      slot <= '0;
      row <= '0;
      group <= '0;
    end else if (step) begin
      word <= last_word ? 4'd0 : word + 4'd1;
      if (last_word) begin
        slot <= last_slot ? 4'd0 : slot + 4'd1;
        if (last_slot) begin
          row <= last_row ? 8'd0 : row + 8'd1;
          if (last_row) begin
            group <= last_group ? 3'd0 : group + 3'd1;
          end
        end
      end
    end
  end

endmodule
