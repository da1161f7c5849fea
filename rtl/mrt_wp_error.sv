// Weighted-predictor errors of a finished sample, cut to their column-word fields
module mrt_wp_error
  import mrt_pkg::*;
(
  input  logic signed [SAMPLE_W-1:0] sample,
  input  logic signed [PRED3_W-1:0] pred3,
  input  logic [4*SUBPRED_W-1:0] subpred,
  output logic [4*ERROR_W-1:0] error,
  output logic signed [TRUE_ERROR_W-1:0] true_error,
  output logic overflow
);

  localparam int STEP_W = SUBPRED_W - 2;
  localparam int TRUE_W = PRED3_W + 1;

  logic [3:0] error_overflow;

  // Sub-predictor errors
  //
  // With q - 8s = 8a + r, (|q - 8s| + 3) >> 3 is a + (r >= 5) for a >= 0 and
  // ~a + (r <= 3) otherwise, so one subtract of the upper bits is enough.

  for (genvar i = 0; i < 4; i++) begin : g_error
    logic signed [SUBPRED_W-1:0] subprediction;
    logic signed [STEP_W-1:0] step;
    logic [2:0] remainder;
    logic [STEP_W-1:0] magnitude;
    logic round_up;
    logic [STEP_W-1:0] value;

    assign subprediction = subpred[i*SUBPRED_W +: SUBPRED_W];
    assign remainder = subprediction[2:0];
    assign step = STEP_W'(subprediction >>> 3) - STEP_W'(sample);
    assign magnitude = step[STEP_W-1] ? ~step : step;
    assign round_up = step[STEP_W-1] ? (remainder <= 3'd3) : (remainder >= 3'd5);
    assign value = magnitude + STEP_W'(round_up);
    assign error[i*ERROR_W +: ERROR_W] = value[ERROR_W-1:0];
    assign error_overflow[i] = |value[STEP_W-1:ERROR_W];
  end

  // True error

  logic signed [TRUE_W-1:0] difference;
  logic true_overflow;

  assign difference = TRUE_W'(pred3) - TRUE_W'($signed({sample, 3'b000}));
  assign true_error = difference[TRUE_ERROR_W-1:0];
  assign true_overflow = (difference[TRUE_W-1:TRUE_ERROR_W-1] != '0) && (difference[TRUE_W-1:TRUE_ERROR_W-1] != '1);

  assign overflow = (|error_overflow) | true_overflow;

endmodule
