// Row feeder: streams column words between the row SRAM and the tile.
// Written-back words are registered and stored at their column with
// priority over reads. A read of the next word needs a credit from the tile
// and a word already written back for that column, which is the case
// exactly when fewer words have been read than written in this group.
// Read words are registered once more before they reach the tile.
module mrt_row_feeder
  import mrt_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_reset_n,
  input  logic                scan_en,
  input  logic                group_start,
  input  logic [7:0]          width_m1,

  // tile
  input  logic                row_credit,
  input  logic                row_out_valid,
  input  logic [COLUMN_W-1:0] row_out_data,
  output logic                row_in_valid,
  output logic [COLUMN_W-1:0] row_in_data,

  // row SRAM
  output logic                sram_enable,
  output logic                sram_write,
  output logic [7:0]          sram_addr,
  output logic [COLUMN_W-1:0] sram_wdata,
  input  logic [COLUMN_W-1:0] sram_rdata
);

  localparam int CREDIT_W = $clog2(WINDOW_DEPTH_MAX + 1);

  logic                writeback_clk;
  logic                writeback_valid_q;
  logic [COLUMN_W-1:0] writeback_data_q;
  logic [CREDIT_W-1:0] credit_q;
  logic [8:0]          ready_words_q;
  logic [7:0]          write_column_q;
  logic [7:0]          read_column_q;
  logic                read_start;
  logic                read_return_q;
  logic                read_clk;
  logic                row_in_valid_q;
  logic [COLUMN_W-1:0] row_in_data_q;

  // write-back register
  mrt_clock_gate u_writeback_gate (
    .clk(core_clk),
    .enable(row_out_valid | !core_reset_n),
    .test_enable(scan_en),
    .gated_clk(writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_data_q <= row_out_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      writeback_valid_q <= 1'b0;
    end else begin
      writeback_valid_q <= row_out_valid;
    end
  end

  // SRAM port
  assign read_start = !writeback_valid_q && (credit_q != '0) && (ready_words_q != '0);
  assign sram_enable = writeback_valid_q | read_start;
  assign sram_write = writeback_valid_q;
  assign sram_addr = writeback_valid_q ? write_column_q : read_column_q;
  assign sram_wdata = writeback_data_q;

  // credits and words ready
  // Words ready counts written-back words not yet read. It never exceeds
  // the group width, since the tile writes back column c of row y+1 only
  // after it has read that column's word for row y+1.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || group_start) begin
      credit_q <= '0;
      ready_words_q <= '0;
      write_column_q <= '0;
      read_column_q <= '0;
    end else begin
      credit_q <= credit_q + CREDIT_W'(row_credit) - CREDIT_W'(read_start);
      ready_words_q <= ready_words_q + 9'(writeback_valid_q) - 9'(read_start);
      if (writeback_valid_q) begin
        write_column_q <= (write_column_q == width_m1) ? '0 : write_column_q + 1'b1;
      end
      if (read_start) begin
        read_column_q <= (read_column_q == width_m1) ? '0 : read_column_q + 1'b1;
      end
    end
  end

  // read return
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      read_return_q <= 1'b0;
      row_in_valid_q <= 1'b0;
    end else begin
      read_return_q <= read_start;
      row_in_valid_q <= read_return_q;
    end
  end

  mrt_clock_gate u_read_gate (
    .clk(core_clk),
    .enable(read_return_q | !core_reset_n),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    row_in_data_q <= sram_rdata;
  end

  assign row_in_valid = row_in_valid_q;
  assign row_in_data = row_in_data_q;

endmodule
