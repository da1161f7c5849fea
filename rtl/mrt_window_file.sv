// Window register file: column words of the row above, in flops. Four read
// ports give the words of columns x-1 to x+2 in the read cycle of a sample,
// and the edge rules and the narrow-group bypass are applied before the
// sample fields are registered here. Port 0 drains written-back words in the
// other cycles, port A stores the row feeder's words and port B the new word
// of a column once its old one is no longer needed.
module mrt_window_file
  import mrt_pkg::*;
#(
  parameter int DEPTH = 8,
  localparam int ENTRY_W = $clog2(DEPTH),
  localparam int ERRORS_W = 4 * ERROR_W + TRUE_ERROR_W
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           row_in_valid,
  input  logic [COLUMN_W-1:0]            row_in_data,
  output logic                           fill,
  input  logic [ENTRY_W-1:0]             fill_entry,

  input  logic                           writeback,
  input  logic [ENTRY_W-1:0]             writeback_entry,
  input  logic                           writeback_last_col,
  input  logic                           writeback_first_row,
  input  logic signed [SAMPLE_W-1:0]     w_sample,
  input  logic [ERRORS_W-1:0]            w_errors,
  input  logic signed [SAMPLE_W-1:0]     ww_sample,
  input  logic [ERRORS_W-1:0]            ww_errors,
  input  logic signed [SAMPLE_W-1:0]     back4_sample,

  input  logic                           read,
  input  logic [ENTRY_W-1:0]             nw_entry,
  input  logic [ENTRY_W-1:0]             n_entry,
  input  logic [ENTRY_W-1:0]             ne_entry,
  input  logic [ENTRY_W-1:0]             nee_entry,
  input  logic                           first_col,
  input  logic                           second_col,
  input  logic                           last_col,
  input  logic                           nee_inside,
  input  logic                           first_row,
  input  logic                           nn_inside,
  input  logic                           n_from_w,
  input  logic                           n_from_ww,
  input  logic                           ne_from_w,
  input  logic                           ne_from_ww,
  input  logic                           nee_from_w,
  input  logic                           nee_from_ww,
  input  logic                           nn_from_ww,
  input  logic                           nn_from_back4,

  input  logic                           drain,
  input  logic [ENTRY_W-1:0]             drain_entry,
  output logic                           row_out_valid,
  output logic [COLUMN_W-1:0]            row_out_data,

  output logic signed [SAMPLE_W-1:0]     n,
  output logic signed [SAMPLE_W-1:0]     w,
  output logic signed [SAMPLE_W-1:0]     nw,
  output logic signed [SAMPLE_W-1:0]     ne,
  output logic signed [SAMPLE_W-1:0]     nee,
  output logic signed [SAMPLE_W-1:0]     nn,
  output logic signed [SAMPLE_W-1:0]     ww,

  output logic signed [SAMPLE_W-1:0]     n_next,
  output logic signed [SAMPLE_W-1:0]     w_next,
  output logic signed [SAMPLE_W-1:0]     nw_next,
  output logic signed [SAMPLE_W-1:0]     ne_next,
  output logic signed [SAMPLE_W-1:0]     nn_next,
  output logic [4*ERROR_W-1:0]           err_n_next,
  output logic [4*ERROR_W-1:0]           err_nw_next,
  output logic [4*ERROR_W-1:0]           err_ne_next,
  output logic signed [TRUE_ERROR_W-1:0] terr_n_next,
  output logic signed [TRUE_ERROR_W-1:0] terr_nw_next,
  output logic signed [TRUE_ERROR_W-1:0] terr_ne_next
);

  // row feeder input register

  logic                row_in_clk;
  logic [COLUMN_W-1:0] fill_data;

  mrt_clock_gate u_row_in_gate (
    .clk(clk),
    .enable(row_in_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(row_in_clk)
  );

  always_ff @(posedge row_in_clk) begin
    if (!rst_n) begin
      fill_data <= '0;
    end else begin
      fill_data <= row_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 1'b0;
    end else begin
      fill <= row_in_valid;
    end
  end

  // port B word: this sample's errors and value over the old N, or zero in row 0
  logic signed [SAMPLE_W-1:0] nn_field;
  logic [COLUMN_W-1:0]        writeback_word;

  assign nn_field = writeback_first_row ? '0 : (writeback_last_col ? n : nw);
  assign writeback_word = {w_errors, nn_field, w_sample};

  // entries

  logic [COLUMN_W-1:0] entry_word [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                fill_hit;
    logic                writeback_hit;
    logic                entry_clk;
    logic [COLUMN_W-1:0] word;

    assign fill_hit = fill & (fill_entry == ENTRY_W'(e));
    assign writeback_hit = writeback & (writeback_entry == ENTRY_W'(e));

    mrt_clock_gate u_gate (
      .clk(clk),
      .enable(fill_hit | writeback_hit | !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        word <= '0;
      end else if (fill_hit) begin
        word <= fill_data;
      end else begin
        word <= writeback_word;
      end
    end

    assign entry_word[e] = word;
  end

  // read ports

  logic [ENTRY_W-1:0]  port0_entry;
  logic [COLUMN_W-1:0] port0_word;
  logic [COLUMN_W-1:0] port1_word;
  logic [COLUMN_W-1:0] port2_word;
  logic [COLUMN_W-1:0] port3_word;

  assign port0_entry = read ? nw_entry : drain_entry;
  assign port0_word = entry_word[port0_entry];
  assign port1_word = entry_word[n_entry];
  assign port2_word = entry_word[ne_entry];
  assign port3_word = entry_word[nee_entry];

  // bypass of the history registers

  logic signed [SAMPLE_W-1:0] read_n;
  logic signed [SAMPLE_W-1:0] read_ne;
  logic signed [SAMPLE_W-1:0] read_nee;
  logic signed [SAMPLE_W-1:0] read_nn;
  logic [ERRORS_W-1:0]        read_n_errors;
  logic [ERRORS_W-1:0]        read_ne_errors;
  logic [ERRORS_W-1:0]        read_nw_errors;

  always_comb begin
    read_n = port1_word[15:0];
    read_n_errors = port1_word[COLUMN_W-1:32];
    if (n_from_w) begin
      read_n = w_sample;
      read_n_errors = w_errors;
    end else if (n_from_ww) begin
      read_n = ww_sample;
      read_n_errors = ww_errors;
    end

    read_ne = port2_word[15:0];
    read_ne_errors = port2_word[COLUMN_W-1:32];
    if (ne_from_w) begin
      read_ne = w_sample;
      read_ne_errors = w_errors;
    end else if (ne_from_ww) begin
      read_ne = ww_sample;
      read_ne_errors = ww_errors;
    end

    read_nee = port3_word[15:0];
    if (nee_from_w) begin
      read_nee = w_sample;
    end else if (nee_from_ww) begin
      read_nee = ww_sample;
    end

    read_nn = port1_word[31:16];
    if (nn_from_ww) begin
      read_nn = ww_sample;
    end else if (nn_from_back4) begin
      read_nn = back4_sample;
    end
  end

  assign read_nw_errors = port0_word[COLUMN_W-1:32];

  // edge rules

  logic signed [SAMPLE_W-1:0] nee_next;
  logic signed [SAMPLE_W-1:0] ww_next;

  assign w_next = !first_col ? w_sample : (first_row ? '0 : read_n);
  assign n_next = !first_row ? read_n : w_next;
  assign nw_next = (!first_col && !first_row) ? port0_word[15:0] : w_next;
  assign ne_next = (!last_col && !first_row) ? read_ne : n_next;
  assign nee_next = (nee_inside && !first_row) ? read_nee : ne_next;
  assign ww_next = (!first_col && !second_col) ? ww_sample : w_next;
  assign nn_next = nn_inside ? read_nn : n_next;

  assign err_n_next = read_n_errors[4*ERROR_W-1:0];
  assign err_nw_next = read_nw_errors[4*ERROR_W-1:0];
  assign err_ne_next = read_ne_errors[4*ERROR_W-1:0];
  assign terr_n_next = read_n_errors[ERRORS_W-1 -: TRUE_ERROR_W];
  assign terr_nw_next = read_nw_errors[ERRORS_W-1 -: TRUE_ERROR_W];
  assign terr_ne_next = read_ne_errors[ERRORS_W-1 -: TRUE_ERROR_W];

  // neighbour registers

  logic neighbour_clk;

  mrt_clock_gate u_neighbour_gate (
    .clk(clk),
    .enable(read | !rst_n),
    .test_enable(scan_en),
    .gated_clk(neighbour_clk)
  );

  always_ff @(posedge neighbour_clk) begin
    if (!rst_n) begin
      n <= '0;
      w <= '0;
      nw <= '0;
      ne <= '0;
      nee <= '0;
      nn <= '0;
      ww <= '0;
    end else begin
      n <= n_next;
      w <= w_next;
      nw <= nw_next;
      ne <= ne_next;
      nee <= nee_next;
      nn <= nn_next;
      ww <= ww_next;
    end
  end

  // drain register

  logic row_out_clk;

  mrt_clock_gate u_row_out_gate (
    .clk(clk),
    .enable(drain | !rst_n),
    .test_enable(scan_en),
    .gated_clk(row_out_clk)
  );

  always_ff @(posedge row_out_clk) begin
    if (!rst_n) begin
      row_out_data <= '0;
    end else begin
      row_out_data <= port0_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_out_valid <= 1'b0;
    end else begin
      row_out_valid <= drain;
    end
  end

endmodule
