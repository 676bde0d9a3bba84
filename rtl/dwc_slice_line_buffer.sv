// Line-buffer banks of a slice and the bank select of the three rows read.
module dwc_slice_line_buffer
  import dwc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // WRITE
  input  logic                      fill_valid,
  input  logic [1:0]                fill_bank,
  input  logic [7:0]                fill_addr,
  input  logic [WORD_BITS-1:0]      fill_data,

  // READ
  input  logic                      read,
  input  logic [7:0]                read_addr,
  input  logic [5:0]                read_banks,     // rows r-1, r, r+1
  input  logic [2:0]                read_rows,      // row inside the tile
  output logic [2:0][WORD_BITS-1:0] row_data        // the cycle after the read
);

  // BANK ENABLES
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_write;

  // A row outside the tile is not read at all, because the top may name the
  // bank that it fills for such a row.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_write[bank] = fill_valid && fill_bank == 2'(bank);
      bank_read[bank] = 1'b0;
      for (int row = 0; row < 3; row++) begin
        if (read && read_rows[row] && read_banks[2*row +: 2] == 2'(bank)) begin
          bank_read[bank] = 1'b1;
        end
      end
    end
  end

  // CHECKS
  // The rule holds only once the slice has been reset. Until the first reset
  // has passed the four registers between the reset pin and this one, their
  // random state can release the reset for a cycle between low ones, so the
  // rule waits for four low cycles in a row.
`ifndef SYNTHESIS
  logic       reset_seen = 1'b0;
  logic [2:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (!rst_n && reset_cycles == 3'd3) begin
      reset_seen <= 1'b1;
    end
  end

  fill_not_on_read_bank: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen) (bank_write & bank_read) == '0
  );
`endif

  // BANKS
  logic [BANKS-1:0][WORD_BITS-1:0] bank_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    dwc_lb_sram u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .read(bank_read[bank]),
      .write(bank_write[bank]),
      .addr(bank_write[bank] ? fill_addr : read_addr),
      .write_data(fill_data),
      .read_data(bank_data[bank])
    );
  end

  // ROW SELECT
  logic [5:0] select_banks;
  logic [2:0] select_rows;

  always_ff @(posedge clk) begin
    select_banks <= read_banks;
    select_rows <= read_rows;
  end

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      row_data[row] = select_rows[row] ? bank_data[select_banks[2*row +: 2]] : '0;
    end
  end

endmodule
