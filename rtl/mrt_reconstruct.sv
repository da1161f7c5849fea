// Context and residual lanes and the sample arithmetic. Offset plus
// prediction is added while the context is out, so that the residual only
// meets the multiply: in the first cycle its Booth rows and that sum are
// reduced to two carry-save rows, in the second they are added, range
// checked and cut to 16 bits, and in the third the weighted predictor's
// errors of the new sample are registered. The last four samples and the
// last two error sets stay here as W, WW and the narrow-group history.
module mrt_reconstruct
  import mrt_pkg::*;
#(
  localparam int ERRORS_W = 4 * ERROR_W + TRUE_ERROR_W
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                leaf,
  input  logic [7:0]                          leaf_context,
  input  logic [15:0]                         leaf_multiplier_m1,
  input  logic [31:0]                         leaf_offset,
  input  logic signed [BANK_PREDICTION_W-1:0] bank_prediction,
  input  logic                                use_weighted,

  input  logic                                wp_start,
  input  logic                                wp_done,
  input  logic signed [PREDICTION_W-1:0]      wp_prediction,
  input  logic signed [PRED3_W-1:0]           wp_pred3,
  input  logic [4*SUBPRED_W-1:0]              wp_subpred,

  input  logic                                queue_space,
  output logic                                ctx_valid,
  input  logic                                ctx_ready,
  output logic [7:0]                          ctx_data,
  input  logic                                res_valid,
  input  logic [31:0]                         res_data,

  output logic                                sample_stage,
  output logic signed [SAMPLE_W-1:0]          w_sample,
  output logic signed [SAMPLE_W-1:0]          ww_sample,
  output logic signed [SAMPLE_W-1:0]          back4_sample,
  output logic [ERRORS_W-1:0]                 w_errors,
  output logic [ERRORS_W-1:0]                 ww_errors,
  output logic                                range_error,
  output logic                                protocol_error
);

  localparam int X = 50;
  localparam int DIGITS = 9;
  localparam int ROW_W = 34;
  localparam int BASE_W = 33;

  // lanes

  logic ctx_waiting;
  logic outstanding;
  logic res_capture;
  logic residual_valid;

  assign res_capture = res_valid & outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_valid <= 1'b0;
      ctx_data <= '0;
      ctx_waiting <= 1'b0;
      outstanding <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      if ((leaf || ctx_waiting) && queue_space) begin
        ctx_valid <= 1'b1;
        ctx_data <= leaf_context;
        ctx_waiting <= 1'b0;
      end else if (leaf) begin
        ctx_waiting <= 1'b1;
      end

      if (ctx_valid && ctx_ready) begin
        ctx_valid <= 1'b0;
        outstanding <= 1'b1;
      end else if (res_capture) begin
        outstanding <= 1'b0;
      end

      // a residual with no context outstanding is taken and dropped
      protocol_error <= res_valid && !outstanding;
    end
  end

  logic        res_clk;
  logic [31:0] symbol;

  mrt_clock_gate u_res_gate (
    .clk(clk),
    .enable(res_capture | !rst_n),
    .test_enable(scan_en),
    .gated_clk(res_clk)
  );

  always_ff @(posedge res_clk) begin
    if (!rst_n) begin
      symbol <= '0;
    end else begin
      symbol <= res_data;
    end
  end

  // Booth digits of the multiplier, recoded at the leaf

  logic                 leaf_clk;
  logic [16:0]          multiplier;
  logic [DIGITS*2:0]    recoded;
  logic [DIGITS-1:0]    digit_negative;
  logic [DIGITS-1:0]    digit_single;
  logic [DIGITS-1:0]    digit_double;

  assign multiplier = {1'b0, leaf_multiplier_m1} + 17'd1;
  assign recoded = {1'b0, multiplier, 1'b0};

  mrt_clock_gate u_leaf_gate (
    .clk(clk),
    .enable(leaf | !rst_n),
    .test_enable(scan_en),
    .gated_clk(leaf_clk)
  );

  always_ff @(posedge leaf_clk) begin
    if (!rst_n) begin
      digit_negative <= '0;
      digit_single <= '0;
      digit_double <= '0;
    end else begin
      for (int j = 0; j < DIGITS; j++) begin
        digit_negative[j] <= recoded[2*j+2] & !(recoded[2*j+1] & recoded[2*j]);
        digit_single[j] <= recoded[2*j+1] ^ recoded[2*j];
        digit_double[j] <= (recoded[2*j +: 3] == 3'b100) || (recoded[2*j +: 3] == 3'b011);
      end
    end
  end

  // offset plus prediction

  logic                     base_pending;
  logic                     wp_ready;
  logic                     base_fire;
  logic                     base_valid;
  logic                     base_clk;
  logic signed [BASE_W-1:0] base;
  logic signed [BASE_W-1:0] prediction;

  assign prediction = use_weighted ? BASE_W'(wp_prediction) : BASE_W'(bank_prediction);
  assign base_fire = base_pending && (wp_done || wp_ready);

  mrt_clock_gate u_base_gate (
    .clk(clk),
    .enable(base_fire | !rst_n),
    .test_enable(scan_en),
    .gated_clk(base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (!rst_n) begin
      base <= '0;
    end else begin
      base <= BASE_W'($signed(leaf_offset)) + prediction;
    end
  end

  // product rows and carry-save reduction

  logic multiply_fire;
  logic carry_save_valid;

  assign multiply_fire = residual_valid && base_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_pending <= 1'b0;
      wp_ready <= 1'b0;
      base_valid <= 1'b0;
      residual_valid <= 1'b0;
      carry_save_valid <= 1'b0;
      sample_stage <= 1'b0;
    end else begin
      if (leaf) begin
        base_pending <= 1'b1;
      end else if (base_fire) begin
        base_pending <= 1'b0;
      end

      if (wp_start) begin
        wp_ready <= 1'b0;
      end else if (wp_done) begin
        wp_ready <= 1'b1;
      end

      if (base_fire) begin
        base_valid <= 1'b1;
      end else if (multiply_fire) begin
        base_valid <= 1'b0;
      end

      if (res_capture) begin
        residual_valid <= 1'b1;
      end else if (multiply_fire) begin
        residual_valid <= 1'b0;
      end

      carry_save_valid <= multiply_fire;
      sample_stage <= carry_save_valid;
    end
  end

  // UnpackSigned is a conditional inversion: odd v gives ~(v >> 1) = -((v + 1) >> 1)
  logic signed [31:0] residual;

  assign residual = {symbol[0], symbol[31:1] ^ {31{symbol[0]}}};

  logic [DIGITS+1:0][X-1:0] rows;
  logic [X-1:0]             negative_ones;

  for (genvar j = 0; j < DIGITS; j++) begin : g_row
    logic signed [ROW_W-1:0] magnitude;
    logic signed [ROW_W-1:0] row;

    assign magnitude = digit_single[j] ? ROW_W'(residual) : (digit_double[j] ? ROW_W'(residual) <<< 1 : '0);
    assign row = digit_negative[j] ? ~magnitude : magnitude;
    assign rows[j] = X'(row) << (2 * j);
    assign negative_ones[2*j] = digit_negative[j];
    assign negative_ones[2*j+1] = 1'b0;
  end

  assign negative_ones[X-1:2*DIGITS] = '0;
  assign rows[DIGITS] = negative_ones;
  assign rows[DIGITS+1] = X'(base);

  function automatic logic [2*X-1:0] full_add(logic [X-1:0] a, logic [X-1:0] b, logic [X-1:0] c);
    logic [X-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[X-2:0], 1'b0, a ^ b ^ c};
  endfunction

  // eleven rows to two in five levels; the early rows join at level 3
  logic [X-1:0] sum_1a;
  logic [X-1:0] carry_1a;
  logic [X-1:0] sum_1b;
  logic [X-1:0] carry_1b;
  logic [X-1:0] sum_1c;
  logic [X-1:0] carry_1c;
  logic [X-1:0] sum_2a;
  logic [X-1:0] carry_2a;
  logic [X-1:0] sum_2b;
  logic [X-1:0] carry_2b;
  logic [X-1:0] sum_3a;
  logic [X-1:0] carry_3a;
  logic [X-1:0] sum_3b;
  logic [X-1:0] carry_3b;
  logic [X-1:0] sum_4;
  logic [X-1:0] carry_4;
  logic [X-1:0] sum_5;
  logic [X-1:0] carry_5;

  assign {carry_1a, sum_1a} = full_add(rows[0], rows[1], rows[2]);
  assign {carry_1b, sum_1b} = full_add(rows[3], rows[4], rows[5]);
  assign {carry_1c, sum_1c} = full_add(rows[6], rows[7], rows[8]);
  assign {carry_2a, sum_2a} = full_add(sum_1a, carry_1a, sum_1b);
  assign {carry_2b, sum_2b} = full_add(carry_1b, sum_1c, carry_1c);
  assign {carry_3a, sum_3a} = full_add(sum_2a, carry_2a, sum_2b);
  assign {carry_3b, sum_3b} = full_add(carry_2b, rows[DIGITS], rows[DIGITS+1]);
  assign {carry_4, sum_4} = full_add(sum_3a, carry_3a, sum_3b);
  assign {carry_5, sum_5} = full_add(sum_4, carry_4, carry_3b);

  logic         carry_save_clk;
  logic [X-1:0] partial_sum;
  logic [X-1:0] partial_carry;

  mrt_clock_gate u_carry_save_gate (
    .clk(clk),
    .enable(multiply_fire | !rst_n),
    .test_enable(scan_en),
    .gated_clk(carry_save_clk)
  );

  always_ff @(posedge carry_save_clk) begin
    if (!rst_n) begin
      partial_sum <= '0;
      partial_carry <= '0;
    end else begin
      partial_sum <= sum_5;
      partial_carry <= carry_5;
    end
  end

  // final add, range check and the sample history

  logic [X-1:0] exact;
  logic         in_range;
  logic         sample_clk;
  logic signed [SAMPLE_W-1:0] back3_sample;
  logic         out_of_range;

  assign exact = partial_sum + partial_carry;
  assign in_range = (exact[X-1:SAMPLE_W-1] == '0) || (exact[X-1:SAMPLE_W-1] == '1);

  mrt_clock_gate u_sample_gate (
    .clk(clk),
    .enable(carry_save_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (!rst_n) begin
      w_sample <= '0;
      ww_sample <= '0;
      back3_sample <= '0;
      back4_sample <= '0;
      out_of_range <= 1'b0;
    end else begin
      w_sample <= exact[SAMPLE_W-1:0];
      ww_sample <= w_sample;
      back3_sample <= ww_sample;
      back4_sample <= back3_sample;
      out_of_range <= !in_range;
    end
  end

  // weighted-predictor errors of the new sample

  logic [4*ERROR_W-1:0]           error;
  logic signed [TRUE_ERROR_W-1:0] true_error;
  logic                           error_overflow;
  logic                           error_clk;

  mrt_wp_error u_error (
    .sample(w_sample),
    .pred3(wp_pred3),
    .subpred(wp_subpred),
    .error(error),
    .true_error(true_error),
    .overflow(error_overflow)
  );

  mrt_clock_gate u_error_gate (
    .clk(clk),
    .enable(sample_stage | !rst_n),
    .test_enable(scan_en),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_n) begin
      w_errors <= '0;
      ww_errors <= '0;
    end else begin
      w_errors <= {true_error, error};
      ww_errors <= w_errors;
    end
  end

  // The overflow flag is registered on its own before the pulse, since it
  // comes out of the error unit at the end of the cycle.
  logic overflow_seen;
  logic check_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
      check_stage <= 1'b0;
      range_error <= 1'b0;
    end else begin
      overflow_seen <= error_overflow;
      check_stage <= sample_stage;
      range_error <= check_stage && (out_of_range || overflow_seen);
    end
  end

endmodule
