// Unit testbench of mrt_weighted_predictor and mrt_wp_error against the model's vectors
module wp_tb;
  import mrt_pkg::*;

  import "DPI-C" function void exit(input int code);

  localparam int WORDS = 48;
  localparam int MEMORY_WORDS = 1 << 20;

  logic core_clk;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic start = 1'b0;
  logic first_col = 1'b0;
  logic second_col = 1'b0;
  logic last_col = 1'b0;
  logic first_row = 1'b0;
  logic signed [15:0] n = '0;
  logic signed [15:0] w = '0;
  logic signed [15:0] nw = '0;
  logic signed [15:0] ne = '0;
  logic signed [15:0] nn = '0;
  logic [4*ERROR_W-1:0] err_n = '0;
  logic [4*ERROR_W-1:0] err_nw = '0;
  logic [4*ERROR_W-1:0] err_ne = '0;
  logic [4*ERROR_W-1:0] err_w = '0;
  logic [4*ERROR_W-1:0] err_ww = '0;
  logic signed [TRUE_ERROR_W-1:0] terr_n = '0;
  logic signed [TRUE_ERROR_W-1:0] terr_nw = '0;
  logic signed [TRUE_ERROR_W-1:0] terr_ne = '0;
  logic signed [TRUE_ERROR_W-1:0] terr_w = '0;
  logic [WP_PARAMS_W-1:0] params = '0;

  logic done;
  logic signed [PREDICTION_W-1:0] prediction;
  logic signed [PRED3_W-1:0] pred3;
  logic [4*SUBPRED_W-1:0] subpred;

  logic signed [SAMPLE_W-1:0] update_sample = '0;
  logic signed [PRED3_W-1:0] update_pred3 = '0;
  logic [4*SUBPRED_W-1:0] update_subpred = '0;
  logic [4*ERROR_W-1:0] error;
  logic signed [TRUE_ERROR_W-1:0] true_error;
  logic overflow;

  initial begin
    core_clk = 1'b0;
    forever #0.5555 core_clk = ~core_clk;
  end

  mrt_weighted_predictor dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .first_col(first_col),
    .second_col(second_col),
    .last_col(last_col),
    .first_row(first_row),
    .n(n),
    .w(w),
    .nw(nw),
    .ne(ne),
    .nn(nn),
    .err_n(err_n),
    .err_nw(err_nw),
    .err_ne(err_ne),
    .err_w(err_w),
    .err_ww(err_ww),
    .terr_n(terr_n),
    .terr_nw(terr_nw),
    .terr_ne(terr_ne),
    .terr_w(terr_w),
    .params(params),
    .done(done),
    .prediction(prediction),
    .pred3(pred3),
    .subpred(subpred)
  );

  mrt_wp_error update (
    .sample(update_sample),
    .pred3(update_pred3),
    .subpred(update_subpred),
    .error(error),
    .true_error(true_error),
    .overflow(overflow)
  );

  logic [31:0] memory [MEMORY_WORDS];
  int vector_count;
  int passed = 0;
  int failed = 0;
  int reported = 0;

  // expected outputs of the vector in flight, and the outputs seen at done
  logic signed [PREDICTION_W-1:0] seen_prediction;
  logic signed [PRED3_W-1:0] seen_pred3;
  logic [4*SUBPRED_W-1:0] seen_subpred;
  logic signed [31:0] want_prediction;
  logic signed [63:0] want_pred3;
  logic [4*SUBPRED_W-1:0] want_subpred;

  function automatic logic [31:0] word(int vector, int index);
    return memory[1 + vector * WORDS + index];
  endfunction

  function automatic logic [4*ERROR_W-1:0] error_group(int vector, int first);
    logic [4*ERROR_W-1:0] group;
    for (int i = 0; i < 4; i++) begin
      group[i*ERROR_W +: ERROR_W] = word(vector, first + i)[ERROR_W-1:0];
    end
    return group;
  endfunction

  task automatic report(string what);
    failed++;
    if (reported < 20) begin
      $display("FAIL %s", what);
      reported++;
    end
  endtask

  // Inputs change on the falling edge, away from the rising edge the DUT samples.
  task automatic apply(int vector);
    first_col = word(vector, 0)[0];
    second_col = word(vector, 0)[1];
    last_col = word(vector, 0)[2];
    first_row = word(vector, 0)[3];
    params = {word(vector, 2)[WP_PARAMS_W-33:0], word(vector, 1)};
    n = word(vector, 3)[15:0];
    w = word(vector, 4)[15:0];
    nw = word(vector, 5)[15:0];
    ne = word(vector, 6)[15:0];
    nn = word(vector, 7)[15:0];
    err_n = error_group(vector, 8);
    err_nw = error_group(vector, 12);
    err_ne = error_group(vector, 16);
    err_w = error_group(vector, 20);
    err_ww = error_group(vector, 24);
    terr_n = word(vector, 28)[TRUE_ERROR_W-1:0];
    terr_nw = word(vector, 29)[TRUE_ERROR_W-1:0];
    terr_ne = word(vector, 30)[TRUE_ERROR_W-1:0];
    terr_w = word(vector, 31)[TRUE_ERROR_W-1:0];
    want_prediction = word(vector, 32);
    want_pred3 = {word(vector, 34), word(vector, 33)};
    for (int i = 0; i < 4; i++) begin
      want_subpred[i*SUBPRED_W +: SUBPRED_W] = word(vector, 35 + i)[SUBPRED_W-1:0];
    end
  endtask

  task automatic scramble_inputs();
    first_col = 1'($urandom);
    second_col = 1'($urandom);
    last_col = 1'($urandom);
    first_row = 1'($urandom);
    n = 16'($urandom);
    w = 16'($urandom);
    nw = 16'($urandom);
    ne = 16'($urandom);
    nn = 16'($urandom);
    err_n = (4*ERROR_W)'({$urandom, $urandom, $urandom});
    err_nw = (4*ERROR_W)'({$urandom, $urandom, $urandom});
    err_ne = (4*ERROR_W)'({$urandom, $urandom, $urandom});
    err_w = (4*ERROR_W)'({$urandom, $urandom, $urandom});
    err_ww = (4*ERROR_W)'({$urandom, $urandom, $urandom});
    terr_n = 24'($urandom);
    terr_nw = 24'($urandom);
    terr_ne = 24'($urandom);
    terr_w = 24'($urandom);
    params = WP_PARAMS_W'({$urandom, $urandom});
  endtask

  function automatic bit outputs_match();
    return 32'(prediction) == want_prediction && 64'(pred3) == want_pred3 && subpred == want_subpred;
  endfunction

  task automatic check_outputs(int vector);
    if (!outputs_match()) begin
      report($sformatf("vector %0d: prediction %0d/%0d pred3 %0d/%0d subpred %h/%h", vector,
                       prediction, want_prediction, pred3, want_pred3, subpred, want_subpred));
    end else begin
      passed++;
    end
  endtask

  task automatic check_update(int vector);
    logic [4*ERROR_W-1:0] want_error;
    logic signed [31:0] want_true;
    logic want_overflow;

    update_sample = word(vector, 39)[15:0];
    update_pred3 = want_pred3[PRED3_W-1:0];
    update_subpred = want_subpred;
    want_error = error_group(vector, 40);
    want_true = word(vector, 44);
    want_overflow = word(vector, 45)[0];
    #0.01;
    if (error != want_error || 32'(true_error) != want_true || overflow != want_overflow) begin
      report($sformatf("vector %0d update: error %h/%h true %0d/%0d overflow %b/%b", vector,
                       error, want_error, true_error, want_true, overflow, want_overflow));
    end else begin
      passed++;
    end
  endtask

  // One start, the done edge six edges later and outputs held until the next done
  task automatic run_vector(int vector, int gap, bit at_once = 1'b0);
    if (!at_once) begin
      @(negedge core_clk);
    end
    apply(vector);
    start = 1'b1;
    @(negedge core_clk);
    start = 1'b0;
    scramble_inputs();
    for (int edge_count = 0; edge_count < WP_LATENCY; edge_count++) begin
      if (done) begin
        report($sformatf("vector %0d: done after %0d edges", vector, edge_count));
      end
      @(negedge core_clk);
    end
    if (!done) begin
      report($sformatf("vector %0d: no done after %0d edges", vector, WP_LATENCY));
    end
    check_outputs(vector);
    check_update(vector);
    seen_prediction = prediction;
    seen_pred3 = pred3;
    seen_subpred = subpred;
    for (int cycle = WP_LATENCY + 1; cycle < gap; cycle++) begin
      @(negedge core_clk);
      if (done || prediction != seen_prediction || pred3 != seen_pred3 || subpred != seen_subpred) begin
        report($sformatf("vector %0d: outputs not held %0d cycles after start", vector, cycle));
      end
    end
  endtask

  // Reset in flight: no done may follow, and a start in the first cycle after reset works.
  task automatic reset_in_flight(int vector, int cut);
    @(negedge core_clk);
    apply(vector);
    start = 1'b1;
    @(negedge core_clk);
    start = 1'b0;
    repeat (cut) @(negedge core_clk);
    rst_n = 1'b0;
    repeat (2) @(negedge core_clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < 2 * WP_LATENCY; cycle++) begin
      if (done) begin
        report($sformatf("vector %0d: done after a reset at edge %0d", vector, cut));
      end
      @(negedge core_clk);
    end
    passed++;
  endtask

  string path;
  int gap;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/wp_unit.hex";
    end
    $readmemh(path, memory);
    vector_count = int'(memory[0]);
    $display("%s: %0d vectors", path, vector_count);

    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;

    for (int vector = 0; vector < vector_count; vector++) begin
      gap = 10 + (vector % 4);
      run_vector(vector, gap);
    end

    // resets alone and in mid-traffic
    for (int cut = 0; cut < WP_LATENCY; cut++) begin
      reset_in_flight(cut % vector_count, cut);
      rst_n = 1'b0;
      @(negedge core_clk);
      rst_n = 1'b1;
      run_vector((cut + 1) % vector_count, 10, 1'b1);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $fflush();
    exit(failed == 0 ? 0 : 1);
  end

endmodule
