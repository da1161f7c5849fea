// The thirteen fixed predictors, formed from the neighbour registers and
// selected by the leaf in its margin cycle. The three deep ones (select,
// clamped gradient and the weighted average of six) take two cycles from
// the property cycle on, which is over before the earliest leaf, so the
// leaf only pays for a half sum and the select. Predictor 6 is the weighted
// predictor, whose result the reconstruct unit takes instead when
// use_weighted is set.
module mrt_predictor_bank
  import mrt_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                prepare,
  input  logic                                load,
  input  logic [3:0]                          predictor,
  input  logic signed [SAMPLE_W-1:0]          n,
  input  logic signed [SAMPLE_W-1:0]          w,
  input  logic signed [SAMPLE_W-1:0]          nw,
  input  logic signed [SAMPLE_W-1:0]          ne,
  input  logic signed [SAMPLE_W-1:0]          nee,
  input  logic signed [SAMPLE_W-1:0]          nn,
  input  logic signed [SAMPLE_W-1:0]          ww,
  output logic signed [BANK_PREDICTION_W-1:0] prediction,
  output logic                                use_weighted
);

  localparam int P = BANK_PREDICTION_W;

  // halves truncated toward zero
  function automatic logic signed [P-1:0] half_sum(logic signed [SAMPLE_W-1:0] a, logic signed [SAMPLE_W-1:0] b);
    logic signed [P-1:0] total;
    logic signed [P-1:0] rounded;
    total = P'(a) + P'(b);
    rounded = total + {{(P - 1){1'b0}}, total[P-1]};
    return rounded >>> 1;
  endfunction

  localparam int A = SAMPLE_W + 6;

  // first cycle: differences, gradient and the weighted sum of six

  logic                prepare_clk;
  logic                finish;
  logic                finish_clk;
  logic signed [16:0]  n_distance;
  logic signed [16:0]  w_distance;
  logic signed [P+1:0] gradient;
  logic signed [A-1:0] average4_sum;

  mrt_clock_gate u_prepare_gate (
    .clk(clk),
    .enable(prepare | !rst_n),
    .test_enable(scan_en),
    .gated_clk(prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    if (!rst_n) begin
      n_distance <= '0;
      w_distance <= '0;
      gradient <= '0;
      average4_sum <= '0;
    end else begin
      n_distance <= 17'(n) - 17'(nw);
      w_distance <= 17'(w) - 17'(nw);
      gradient <= (P + 2)'(w) + (P + 2)'(n) - (P + 2)'(nw);
      average4_sum <= (A'(n) <<< 2) + (A'(n) <<< 1) - (A'(nn) <<< 1) + (A'(w) <<< 3) - A'(w)
                    + A'(ww) + A'(nee) + (A'(ne) <<< 1) + A'(ne) + A'(8);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= prepare;
    end
  end

  // second cycle: select, clamped gradient, (6N - 2NN + 7W + WW + NEE + 3NE + 8) / 16

  logic [16:0]                n_distance_abs;
  logic [16:0]                w_distance_abs;
  logic signed [P-1:0]        selected;
  logic signed [SAMPLE_W-1:0] low;
  logic signed [SAMPLE_W-1:0] high;
  logic signed [P-1:0]        clamped;
  logic signed [A-1:0]        average4_biased;
  logic signed [P-1:0]        average4;

  assign n_distance_abs = n_distance[16] ? 17'(-n_distance) : 17'(n_distance);
  assign w_distance_abs = w_distance[16] ? 17'(-w_distance) : 17'(w_distance);
  assign selected = (n_distance_abs < w_distance_abs) ? P'(w) : P'(n);

  assign low = (w < n) ? w : n;
  assign high = (w < n) ? n : w;
  assign clamped = (gradient < (P + 2)'(low)) ? P'(low) : ((gradient > (P + 2)'(high)) ? P'(high) : P'(gradient));

  assign average4_biased = average4_sum + (average4_sum[A-1] ? A'(15) : A'(0));
  assign average4 = P'(average4_biased >>> 4);

  logic signed [P-1:0] selected_q;
  logic signed [P-1:0] clamped_q;
  logic signed [P-1:0] average4_q;

  mrt_clock_gate u_finish_gate (
    .clk(clk),
    .enable(finish | !rst_n),
    .test_enable(scan_en),
    .gated_clk(finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    if (!rst_n) begin
      selected_q <= '0;
      clamped_q <= '0;
      average4_q <= '0;
    end else begin
      selected_q <= selected;
      clamped_q <= clamped;
      average4_q <= average4;
    end
  end

  logic signed [P-1:0] choice;

  always_comb begin
    case (predictor)
      4'd1: choice = P'(w);
      4'd2: choice = P'(n);
      4'd3: choice = half_sum(w, n);
      4'd4: choice = selected_q;
      4'd5: choice = clamped_q;
      4'd7: choice = P'(ne);
      4'd8: choice = P'(nw);
      4'd9: choice = P'(ww);
      4'd10: choice = half_sum(w, nw);
      4'd11: choice = half_sum(n, nw);
      4'd12: choice = half_sum(n, ne);
      4'd13: choice = average4_q;
      default: choice = '0;
    endcase
  end

  logic bank_clk;

  mrt_clock_gate u_bank_gate (
    .clk(clk),
    .enable(load | !rst_n),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      prediction <= '0;
      use_weighted <= 1'b0;
    end else begin
      prediction <= choice;
      use_weighted <= (predictor == 4'd6);
    end
  end

endmodule
