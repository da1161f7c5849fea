// Sample reconstruction tile. We rebuild one group at a time in raster order:
// the window file supplies the upper neighbours, the property unit and the
// tree walker pick a leaf, the weighted predictor runs beside the walk, and
// the reconstruct unit turns the decoder's residual into the next sample.
// Every port output comes from a flop, and the valid, ready and status
// outputs are also ANDed with the reset registered at the pin.
module mrt_tile
  import mrt_pkg::*;
#(
  parameter int WINDOW_DEPTH = 6
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,

  output logic                        ctx_valid,
  input  logic                        ctx_ready,
  output logic [7:0]                  ctx_data,

  input  logic                        res_valid,
  output logic                        res_ready,
  input  logic [31:0]                 res_data,

  output logic                        smp_valid,
  input  logic                        smp_ready,
  output logic [SAMPLE_W-1:0]         smp_data,

  output logic                        node_read,
  output logic [7:0]                  node_addr,
  input  logic [NODE_W-1:0]           node_data,

  input  logic                        row_in_valid,
  input  logic [COLUMN_W-1:0]         row_in_data,
  output logic                        row_credit,
  output logic                        row_out_valid,
  output logic [COLUMN_W-1:0]         row_out_data,

  input  logic                        cfg_start,
  input  logic [7:0]                  cfg_width_m1,
  input  logic [7:0]                  cfg_height_m1,
  input  logic [15:0]                 cfg_channel,
  input  logic [19:0]                 cfg_stream,
  input  logic [WP_PARAMS_W-1:0]      cfg_wp,
  output logic                        cfg_busy,
  output logic                        cfg_done,
  output logic                        cfg_range_error,
  output logic                        cfg_protocol_error
);

  localparam int ENTRY_W = $clog2(WINDOW_DEPTH);
  localparam int ERRORS_W = 4 * ERROR_W + TRUE_ERROR_W;

  // reset register at the pin
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

  // control

  logic                        busy;
  logic                        done;
  logic [15:0]                 channel;
  logic [19:0]                 stream;
  logic [WP_PARAMS_W-1:0]      wp_params;
  logic                        root_load;
  logic                        root_ready;
  logic                        walk_start;
  logic                        property_load;
  logic                        read;
  logic [ENTRY_W-1:0]          nw_entry;
  logic [ENTRY_W-1:0]          n_entry;
  logic [ENTRY_W-1:0]          ne_entry;
  logic [ENTRY_W-1:0]          nee_entry;
  logic                        fill;
  logic [ENTRY_W-1:0]          fill_entry;
  logic                        writeback;
  logic [ENTRY_W-1:0]          writeback_entry;
  logic                        writeback_last_col;
  logic                        writeback_first_row;
  logic                        drain;
  logic [ENTRY_W-1:0]          drain_entry;
  logic                        credit;
  logic                        first_col;
  logic                        second_col;
  logic                        last_col;
  logic                        nee_inside;
  logic                        first_row;
  logic                        nn_inside;
  logic                        n_from_w;
  logic                        n_from_ww;
  logic                        ne_from_w;
  logic                        ne_from_ww;
  logic                        nee_from_w;
  logic                        nee_from_ww;
  logic                        nn_from_ww;
  logic                        nn_from_back4;
  logic [7:0]                  sample_x;
  logic [7:0]                  sample_y;
  logic                        sample_first_col;
  logic                        sample_last;
  logic                        sample_stage;
  logic                        last_taken;

  mrt_tile_control #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_control (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_start(cfg_start),
    .cfg_width_m1(cfg_width_m1),
    .cfg_height_m1(cfg_height_m1),
    .cfg_channel(cfg_channel),
    .cfg_stream(cfg_stream),
    .cfg_wp(cfg_wp),
    .busy(busy),
    .done(done),
    .channel(channel),
    .stream(stream),
    .wp_params(wp_params),
    .root_load(root_load),
    .root_ready(root_ready),
    .walk_start(walk_start),
    .property_load(property_load),
    .read(read),
    .nw_entry(nw_entry),
    .n_entry(n_entry),
    .ne_entry(ne_entry),
    .nee_entry(nee_entry),
    .fill(fill),
    .fill_entry(fill_entry),
    .writeback(writeback),
    .writeback_entry(writeback_entry),
    .writeback_last_col(writeback_last_col),
    .writeback_first_row(writeback_first_row),
    .drain(drain),
    .drain_entry(drain_entry),
    .credit(credit),
    .first_col(first_col),
    .second_col(second_col),
    .last_col(last_col),
    .nee_inside(nee_inside),
    .first_row(first_row),
    .nn_inside(nn_inside),
    .n_from_w(n_from_w),
    .n_from_ww(n_from_ww),
    .ne_from_w(ne_from_w),
    .ne_from_ww(ne_from_ww),
    .nee_from_w(nee_from_w),
    .nee_from_ww(nee_from_ww),
    .nn_from_ww(nn_from_ww),
    .nn_from_back4(nn_from_back4),
    .sample_x(sample_x),
    .sample_y(sample_y),
    .sample_first_col(sample_first_col),
    .sample_last(sample_last),
    .sample_stage(sample_stage),
    .last_taken(last_taken)
  );

  // window file

  logic signed [SAMPLE_W-1:0]     w_sample;
  logic signed [SAMPLE_W-1:0]     ww_sample;
  logic signed [SAMPLE_W-1:0]     back4_sample;
  logic [ERRORS_W-1:0]            w_errors;
  logic [ERRORS_W-1:0]            ww_errors;
  logic signed [SAMPLE_W-1:0]     n;
  logic signed [SAMPLE_W-1:0]     w;
  logic signed [SAMPLE_W-1:0]     nw;
  logic signed [SAMPLE_W-1:0]     ne;
  logic signed [SAMPLE_W-1:0]     nee;
  logic signed [SAMPLE_W-1:0]     nn;
  logic signed [SAMPLE_W-1:0]     ww;
  logic signed [SAMPLE_W-1:0]     n_next;
  logic signed [SAMPLE_W-1:0]     w_next;
  logic signed [SAMPLE_W-1:0]     nw_next;
  logic signed [SAMPLE_W-1:0]     ne_next;
  logic signed [SAMPLE_W-1:0]     nn_next;
  logic [4*ERROR_W-1:0]           err_n_next;
  logic [4*ERROR_W-1:0]           err_nw_next;
  logic [4*ERROR_W-1:0]           err_ne_next;
  logic signed [TRUE_ERROR_W-1:0] terr_n_next;
  logic signed [TRUE_ERROR_W-1:0] terr_nw_next;
  logic signed [TRUE_ERROR_W-1:0] terr_ne_next;
  logic                           row_out_valid_q;

  mrt_window_file #(
    .DEPTH(WINDOW_DEPTH)
  ) u_window (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .row_in_valid(row_in_valid),
    .row_in_data(row_in_data),
    .fill(fill),
    .fill_entry(fill_entry),
    .writeback(writeback),
    .writeback_entry(writeback_entry),
    .writeback_last_col(writeback_last_col),
    .writeback_first_row(writeback_first_row),
    .w_sample(w_sample),
    .w_errors(w_errors),
    .ww_sample(ww_sample),
    .ww_errors(ww_errors),
    .back4_sample(back4_sample),
    .read(read),
    .nw_entry(nw_entry),
    .n_entry(n_entry),
    .ne_entry(ne_entry),
    .nee_entry(nee_entry),
    .first_col(first_col),
    .second_col(second_col),
    .last_col(last_col),
    .nee_inside(nee_inside),
    .first_row(first_row),
    .nn_inside(nn_inside),
    .n_from_w(n_from_w),
    .n_from_ww(n_from_ww),
    .ne_from_w(ne_from_w),
    .ne_from_ww(ne_from_ww),
    .nee_from_w(nee_from_w),
    .nee_from_ww(nee_from_ww),
    .nn_from_ww(nn_from_ww),
    .nn_from_back4(nn_from_back4),
    .drain(drain),
    .drain_entry(drain_entry),
    .row_out_valid(row_out_valid_q),
    .row_out_data(row_out_data),
    .n(n),
    .w(w),
    .nw(nw),
    .ne(ne),
    .nee(nee),
    .nn(nn),
    .ww(ww),
    .n_next(n_next),
    .w_next(w_next),
    .nw_next(nw_next),
    .ne_next(ne_next),
    .nn_next(nn_next),
    .err_n_next(err_n_next),
    .err_nw_next(err_nw_next),
    .err_ne_next(err_ne_next),
    .terr_n_next(terr_n_next),
    .terr_nw_next(terr_nw_next),
    .terr_ne_next(terr_ne_next)
  );

  // properties and walk

  logic [16*PROPERTY_W-1:0] properties;

  mrt_property_unit u_properties (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load_errors(read),
    .load(property_load),
    .first_col(first_col),
    .last_col(last_col),
    .first_row(first_row),
    .terr_w(w_errors[ERRORS_W-1 -: TRUE_ERROR_W]),
    .terr_n_next(terr_n_next),
    .terr_nw_next(terr_nw_next),
    .terr_ne_next(terr_ne_next),
    .n(n),
    .w(w),
    .nw(nw),
    .ne(ne),
    .nn(nn),
    .ww(ww),
    .sample_x(sample_x),
    .sample_y(sample_y),
    .sample_first_col(sample_first_col),
    .channel(channel),
    .stream(stream),
    .properties(properties)
  );

  logic        leaf;
  logic [7:0]  leaf_context;
  logic [3:0]  leaf_predictor;
  logic [15:0] leaf_multiplier_m1;
  logic [31:0] leaf_offset;
  logic        node_read_q;

  mrt_tree_walker u_walker (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .root_load(root_load),
    .root_ready(root_ready),
    .start(walk_start),
    .properties(properties),
    .node_read(node_read_q),
    .node_addr(node_addr),
    .node_data(node_data),
    .leaf(leaf),
    .leaf_context(leaf_context),
    .leaf_predictor(leaf_predictor),
    .leaf_multiplier_m1(leaf_multiplier_m1),
    .leaf_offset(leaf_offset)
  );

  // predictors

  logic                      wp_done;
  logic signed [PREDICTION_W-1:0] wp_prediction;
  logic signed [PRED3_W-1:0] wp_pred3;
  logic [4*SUBPRED_W-1:0]    wp_subpred;

  mrt_weighted_predictor u_weighted (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(read),
    .first_col(first_col),
    .second_col(second_col),
    .last_col(last_col),
    .first_row(first_row),
    .n(n_next),
    .w(w_next),
    .nw(nw_next),
    .ne(ne_next),
    .nn(nn_next),
    .err_n(err_n_next),
    .err_nw(err_nw_next),
    .err_ne(err_ne_next),
    .err_w(w_errors[4*ERROR_W-1:0]),
    .err_ww(ww_errors[4*ERROR_W-1:0]),
    .terr_n(terr_n_next),
    .terr_nw(terr_nw_next),
    .terr_ne(terr_ne_next),
    .terr_w(w_errors[ERRORS_W-1 -: TRUE_ERROR_W]),
    .params(wp_params),
    .done(wp_done),
    .prediction(wp_prediction),
    .pred3(wp_pred3),
    .subpred(wp_subpred)
  );

  logic signed [BANK_PREDICTION_W-1:0] bank_prediction;
  logic                                use_weighted;

  mrt_predictor_bank u_bank (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .prepare(property_load),
    .load(leaf),
    .predictor(leaf_predictor),
    .n(n),
    .w(w),
    .nw(nw),
    .ne(ne),
    .nee(nee),
    .nn(nn),
    .ww(ww),
    .prediction(bank_prediction),
    .use_weighted(use_weighted)
  );

  // reconstruct

  logic                queue_space;
  logic                ctx_valid_q;
  logic                range_error;
  logic                protocol_error;

  mrt_reconstruct u_reconstruct (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .leaf(leaf),
    .leaf_context(leaf_context),
    .leaf_multiplier_m1(leaf_multiplier_m1),
    .leaf_offset(leaf_offset),
    .bank_prediction(bank_prediction),
    .use_weighted(use_weighted),
    .wp_start(read),
    .wp_done(wp_done),
    .wp_prediction(wp_prediction),
    .wp_pred3(wp_pred3),
    .wp_subpred(wp_subpred),
    .queue_space(queue_space),
    .ctx_valid(ctx_valid_q),
    .ctx_ready(ctx_ready),
    .ctx_data(ctx_data),
    .res_valid(res_valid & rst_n),
    .res_data(res_data),
    .sample_stage(sample_stage),
    .w_sample(w_sample),
    .ww_sample(ww_sample),
    .back4_sample(back4_sample),
    .w_errors(w_errors),
    .ww_errors(ww_errors),
    .range_error(range_error),
    .protocol_error(protocol_error)
  );

  // sample lane

  logic smp_valid_q;

  mrt_sample_queue u_queue (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(sample_stage),
    .push_data(w_sample),
    .push_last(sample_last),
    .space(queue_space),
    .last_taken(last_taken),
    .smp_valid(smp_valid_q),
    .smp_ready(smp_ready),
    .smp_data(smp_data)
  );

  // port gating with the registered reset

  assign ctx_valid = ctx_valid_q & rst_n;
  assign res_ready = rst_n;
  assign smp_valid = smp_valid_q & rst_n;
  assign node_read = node_read_q & rst_n;
  assign row_credit = credit & rst_n;
  assign row_out_valid = row_out_valid_q & rst_n;
  assign cfg_busy = busy & rst_n;
  assign cfg_done = done & rst_n;
  assign cfg_range_error = range_error & rst_n;
  assign cfg_protocol_error = protocol_error & rst_n;

endmodule
