// Weighted (self-correcting) predictor of the modular sub-bitstream, eight
// cycles from start to done. The four error weights are still formed side by
// side in cycles 0 to 3, because that chain sets the latency. One shared
// carry-save multiplier does the rest: q1, q2 and q3 in cycles 0 to 2, the
// blend numerator in cycle 4 and the blend product in cycle 6. Starts must
// come at least eight cycles apart (the tile keeps them 13 apart), because
// every product reuses the same tree and kept rows.
module mrt_weighted_predictor
  import mrt_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic first_col,
  input  logic second_col,
  input  logic last_col,
  input  logic first_row,
  input  logic signed [15:0] n,
  input  logic signed [15:0] w,
  input  logic signed [15:0] nw,
  input  logic signed [15:0] ne,
  input  logic signed [15:0] nn,
  input  logic [4*ERROR_W-1:0] err_n,
  input  logic [4*ERROR_W-1:0] err_nw,
  input  logic [4*ERROR_W-1:0] err_ne,
  input  logic [4*ERROR_W-1:0] err_w,
  input  logic [4*ERROR_W-1:0] err_ww,
  input  logic signed [TRUE_ERROR_W-1:0] terr_n,
  input  logic signed [TRUE_ERROR_W-1:0] terr_nw,
  input  logic signed [TRUE_ERROR_W-1:0] terr_ne,
  input  logic signed [TRUE_ERROR_W-1:0] terr_w,
  input  logic [WP_PARAMS_W-1:0] params,
  output logic done,
  output logic signed [PREDICTION_W-1:0] prediction,
  output logic signed [PRED3_W-1:0] pred3,
  output logic [4*SUBPRED_W-1:0] subpred
);

  localparam int SUM_W = 21;
  localparam int TABLE_W = 25;
  localparam int PRODUCT_W = 28;
  localparam int TOTAL_W = 30;
  localparam int NUMERATOR_W = 34;
  localparam int RECIPROCAL_W = 21;
  localparam int BLEND_W = 56;
  localparam int SHIFTS = SUM_W - 5;

  typedef logic [TABLE_W+1:0] table_t [64];

  function automatic table_t division_table(int multiple);
    table_t entries;
    for (int index = 0; index < 64; index++) begin
      entries[index] = (TABLE_W + 2)'(multiple * ((32'd1 << 24) / (index + 1)));
    end
    return entries;
  endfunction

  // L(n) = 2^24 / (n + 1), and 3L(n); L(0) needs the 25th bit, 3L(0) the 27th
  localparam table_t DIVISION = division_table(1);
  localparam table_t TRIPLE = division_table(3);


  // The shared multiplier's schedule is fixed, so WP_LATENCY must be 8.

  localparam int LAST = WP_LATENCY;

  // Stage valids and clock gates

  logic [LAST:0] stage_valid;
  logic [LAST:0] stage_enable;
  logic [LAST:0] stage_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:0], start};
    end
  end

  assign stage_enable = {stage_valid[LAST-1:0], start} | {(LAST + 1){~rst_n}};

  for (genvar k = 0; k <= LAST; k++) begin : g_gate
    mrt_clock_gate u_gate (
      .clk(core_clk),
      .enable(stage_enable[k]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[k])
    );
  end

  assign done = stage_valid[LAST];


  // Stage 0: inputs

  logic s0_first_col;
  logic s0_second_col;
  logic s0_last_col;
  logic s0_first_row;
  logic signed [15:0] s0_n;
  logic signed [15:0] s0_w;
  logic signed [15:0] s0_nw;
  logic signed [15:0] s0_ne;
  logic signed [15:0] s0_nn;
  logic [4*ERROR_W-1:0] s0_err_n;
  logic [4*ERROR_W-1:0] s0_err_nw;
  logic [4*ERROR_W-1:0] s0_err_ne;
  logic [4*ERROR_W-1:0] s0_err_w;
  logic [4*ERROR_W-1:0] s0_err_ww;
  logic signed [TRUE_ERROR_W-1:0] s0_terr_n;
  logic signed [TRUE_ERROR_W-1:0] s0_terr_nw;
  logic signed [TRUE_ERROR_W-1:0] s0_terr_ne;
  logic signed [TRUE_ERROR_W-1:0] s0_terr_w;
  logic [WP_PARAMS_W-1:0] s0_params;

  always_ff @(posedge stage_clk[0]) begin
    s0_first_col <= first_col;
    s0_second_col <= second_col;
    s0_last_col <= last_col;
    s0_first_row <= first_row;
    s0_n <= n;
    s0_w <= w;
    s0_nw <= nw;
    s0_ne <= ne;
    s0_nn <= nn;
    s0_err_n <= err_n;
    s0_err_nw <= err_nw;
    s0_err_ne <= err_ne;
    s0_err_w <= err_w;
    s0_err_ww <= err_ww;
    s0_terr_n <= terr_n;
    s0_terr_nw <= terr_nw;
    s0_terr_ne <= terr_ne;
    s0_terr_w <= terr_w;
    s0_params <= params;
  end

  // Parameters

  logic [4:0] p1;
  logic [4:0] p2;
  logic [4:0] p3a;
  logic [4:0] p3b;
  logic [4:0] p3c;
  logic [4:0] p3d;
  logic [4:0] p3e;
  logic [3:0] max_weight [4];

  assign p1 = s0_params[4:0];
  assign p2 = s0_params[9:5];
  assign p3a = s0_params[14:10];
  assign p3b = s0_params[19:15];
  assign p3c = s0_params[24:20];
  assign p3d = s0_params[29:25];
  assign p3e = s0_params[34:30];
  assign max_weight[0] = s0_params[38:35];
  assign max_weight[1] = s0_params[42:39];
  assign max_weight[2] = s0_params[46:43];
  assign max_weight[3] = s0_params[50:47];

  // Stage 1: error sums

  logic [SUM_W-1:0] s1_error_sum [4];

  for (genvar i = 0; i < 4; i++) begin : g_error_sum
    logic [ERROR_W-1:0] above;
    logic [ERROR_W-1:0] above_left;
    logic [ERROR_W-1:0] above_right;
    logic [ERROR_W-1:0] left;
    logic [ERROR_W-1:0] left_left;
    logic [4:0][SUM_W-1:0] terms;
    logic [SUM_W-1:0] partial_sum;
    logic [SUM_W-1:0] partial_carry;

    assign above = s0_first_row ? '0 : s0_err_n[i*ERROR_W +: ERROR_W];
    assign above_left = s0_first_row ? '0 : s0_err_nw[i*ERROR_W +: ERROR_W];
    assign above_right = s0_first_row ? '0 : s0_err_ne[i*ERROR_W +: ERROR_W];
    assign left = s0_first_col ? '0 : s0_err_w[i*ERROR_W +: ERROR_W];
    assign left_left = (s0_first_col | s0_second_col) ? '0 : s0_err_ww[i*ERROR_W +: ERROR_W];

    // In the last column the NE term is N + W, so both enter twice.
    assign terms[0] = s0_last_col ? SUM_W'({above, 1'b0}) : SUM_W'(above);
    assign terms[1] = s0_last_col ? SUM_W'({left, 1'b0}) : SUM_W'(left);
    assign terms[2] = s0_first_col ? SUM_W'(above) : SUM_W'(above_left);
    assign terms[3] = SUM_W'(left_left);
    assign terms[4] = s0_last_col ? '0 : SUM_W'(above_right);

    mrt_wp_compress #(
      .ROWS(5),
      .WIDTH(SUM_W)
    ) u_sum (
      .rows(terms),
      .sum(partial_sum),
      .carry(partial_carry)
    );

    always_ff @(posedge stage_clk[1]) begin
      s1_error_sum[i] <= partial_sum + partial_carry;
    end
  end

  // Stage 1: true errors after the edge rules, clamp bounds and steps

  logic signed [TRUE_ERROR_W-1:0] true_n;
  logic signed [TRUE_ERROR_W-1:0] true_nw;
  logic signed [TRUE_ERROR_W-1:0] true_ne;
  logic signed [TRUE_ERROR_W-1:0] true_w;
  logic [TRUE_ERROR_W-1:0] sign_mix;

  assign true_n = s0_first_row ? '0 : s0_terr_n;
  assign true_nw = s0_first_row ? '0 : (s0_first_col ? s0_terr_n : s0_terr_nw);
  assign true_ne = s0_first_row ? '0 : (s0_last_col ? s0_terr_n : s0_terr_ne);
  assign true_w = s0_first_col ? '0 : s0_terr_w;
  assign sign_mix = (true_n ^ true_w) | (true_n ^ true_nw);

  logic signed [16:0] s1_north_step;
  logic signed [16:0] s1_west_step;
  logic signed [17:0] s1_gradient;
  logic signed [15:0] s1_low;
  logic signed [15:0] s1_high;
  logic s1_keep;

  always_ff @(posedge stage_clk[1]) begin
    s1_north_step <= 17'(s0_n) - 17'(s0_nn);
    s1_west_step <= 17'(s0_w) - 17'(s0_nw);
    s1_gradient <= 18'(s0_w) + 18'(s0_ne) - 18'(s0_n);
    s1_low <= (s0_w < s0_ne) ? ((s0_w < s0_n) ? s0_w : s0_n) : ((s0_ne < s0_n) ? s0_ne : s0_n);
    s1_high <= (s0_w > s0_ne) ? ((s0_w > s0_n) ? s0_w : s0_n) : ((s0_ne > s0_n) ? s0_ne : s0_n);
    s1_keep <= ~sign_mix[TRUE_ERROR_W-1] & (|sign_mix);
  end


  // Stage 2: shift, table look-up and the two rows of w * L
  //
  // The shift is s = max(0, floor(log2(sum + 1)) - 5). Rather than add one
  // and search for the leading one, we test sum + 1 >= 2^k for each k, which
  // holds when a bit at k or above is set or the bits below k are all ones.
  // The table also holds 3L, so that w * L is the sum of two rows taken from
  // {0, L, 2L, 3L} by w[1:0] and w[3:2]. The high row is four times one of
  // those, and is held without its two low bits, which are always zero.

  logic [SHIFTS-1:0] s2_shift [4];
  logic [PRODUCT_W-1:0] s2_low_row [4];
  logic [PRODUCT_W-3:0] s2_high_row [4];

  for (genvar i = 0; i < 4; i++) begin : g_reciprocal
    logic [SUM_W-1:0] error_sum;
    logic [SUM_W:6] reaches;
    logic [SHIFTS-1:0] shift;
    logic [5:0] index;
    logic [PRODUCT_W-1:0] single;
    logic [PRODUCT_W-1:0] triple;

    assign error_sum = s1_error_sum[i];

    for (genvar k = 6; k < SUM_W; k++) begin : g_reach
      assign reaches[k] = (|error_sum[SUM_W-1:k]) | (&error_sum[k-1:0]);
    end
    assign reaches[SUM_W] = 1'b0;

    assign shift[0] = ~reaches[6];
    for (genvar j = 1; j < SHIFTS; j++) begin : g_shift
      assign shift[j] = reaches[j+5] & ~reaches[j+6];
    end

    always_comb begin
      index = '0;
      for (int j = 0; j < SHIFTS; j++) begin
        index = index | (shift[j] ? error_sum[j +: 6] : 6'd0);
      end
    end

    assign single = PRODUCT_W'(DIVISION[index]);
    assign triple = PRODUCT_W'(TRIPLE[index]);

    always_ff @(posedge stage_clk[2]) begin
      s2_shift[i] <= shift;
      case (max_weight[i][1:0])
        2'd0: s2_low_row[i] <= '0;
        2'd1: s2_low_row[i] <= single;
        2'd2: s2_low_row[i] <= single << 1;
        default: s2_low_row[i] <= triple;
      endcase
      case (max_weight[i][3:2])
        2'd0: s2_high_row[i] <= '0;
        2'd1: s2_high_row[i] <= single[PRODUCT_W-3:0];
        2'd2: s2_high_row[i] <= single[PRODUCT_W-3:0] << 1;
        default: s2_high_row[i] <= triple[PRODUCT_W-3:0];
      endcase
    end
  end

  // Stage 3: weights less four and their total in carry-save form

  logic [PRODUCT_W-1:0] s3_scaled [4];
  logic [TOTAL_W-1:0] s3_total_sum;
  logic [TOTAL_W-1:0] s3_total_carry;
  logic [4:0][TOTAL_W-1:0] total_rows;

  for (genvar i = 0; i < 4; i++) begin : g_weight
    logic [PRODUCT_W-1:0] product;
    logic [PRODUCT_W-1:0] scaled;

    assign product = s2_low_row[i] + {s2_high_row[i], 2'b00};

    always_comb begin
      scaled = '0;
      for (int j = 0; j < SHIFTS; j++) begin
        scaled = scaled | (s2_shift[i][j] ? product >> j : '0);
      end
    end

    assign total_rows[i] = TOTAL_W'(scaled);

    always_ff @(posedge stage_clk[3]) begin
      s3_scaled[i] <= scaled;
    end
  end

  // the four weights carry 4 each
  assign total_rows[4] = TOTAL_W'(16);

  logic [TOTAL_W-1:0] total_sum;
  logic [TOTAL_W-1:0] total_carry;

  mrt_wp_compress #(
    .ROWS(5),
    .WIDTH(TOTAL_W)
  ) u_total (
    .rows(total_rows),
    .sum(total_sum),
    .carry(total_carry)
  );

  always_ff @(posedge stage_clk[3]) begin
    s3_total_sum <= total_sum;
    s3_total_carry <= total_carry;
  end

  // Stage 4: weights scaled to five bits
  //
  // With p the leading one of (sum | carry), the total's leading one g is p
  // or p + 1. We select both five-bit windows of every weight while the
  // total is added up, and the total's bits above p pick one of them.

  logic [TOTAL_W-1:0] either;
  logic [TOTAL_W-1:0] reached;
  logic [TOTAL_W-1:0] leading;
  logic [TOTAL_W-1:0] weight_total;
  logic carried;
  logic [4:0] s4_share [4];

  assign either = s3_total_sum | s3_total_carry;

  for (genvar k = 0; k < TOTAL_W; k++) begin : g_leading
    assign reached[k] = |either[TOTAL_W-1:k];
    if (k == TOTAL_W - 1) begin : g_top
      assign leading[k] = either[k];
    end else begin : g_below
      assign leading[k] = either[k] & ~reached[k+1];
    end
  end

  assign weight_total = s3_total_sum + s3_total_carry;
  assign carried = |(weight_total & ~reached);

  for (genvar i = 0; i < 4; i++) begin : g_share
    logic [TOTAL_W+1:0] weight;
    logic [4:0] at_leading;
    logic [4:0] above_leading;

    assign weight = (TOTAL_W + 2)'(s3_scaled[i]) + (TOTAL_W + 2)'(4);

    // the total is at least 16, so p is at least 3 and p = 3 always carries
    always_comb begin
      at_leading = '0;
      above_leading = '0;
      for (int k = 4; k < TOTAL_W; k++) begin
        at_leading = at_leading | (leading[k] ? weight[k-4 +: 5] : 5'd0);
      end
      for (int k = 3; k < TOTAL_W; k++) begin
        above_leading = above_leading | (leading[k] ? weight[k-3 +: 5] : 5'd0);
      end
    end

    always_ff @(posedge stage_clk[4]) begin
      s4_share[i] <= carried ? above_leading : at_leading;
    end
  end

  // Stage 5: blend numerator rows and the Booth digits of the reciprocal

  logic signed [SUBPRED_W-1:0] q [4];
  logic signed [26:0] s2_q1;
  logic signed [26:0] s3_q2;
  logic signed [27:0] s4_q3;

  assign q[0] = SUBPRED_W'($signed({s1_gradient, 3'b000}));
  assign q[1] = SUBPRED_W'(s2_q1);
  assign q[2] = SUBPRED_W'(s3_q2);
  assign q[3] = s4_q3;


  // The share total V only enters the numerator as V >> 1, and it comes too
  // late for the tree. We add up 2 * numerator instead, as the sum of
  // v_i * (2 q_i + 1) less the parity of V and 2, which needs no V at all.
  // Each v_i is taken in three radix-4 Booth digits, and the negative digits
  // put their one into the empty low bits of the next digit's row.

  localparam int DOUBLE_W = NUMERATOR_W + 1;
  localparam int ODD_W = SUBPRED_W + 1;
  localparam int ODD_ROW_W = ODD_W + 2;
  localparam logic [DOUBLE_W-1:0] DOUBLE_CONSTANT =
    DOUBLE_W'(-(64'd4 * 64'd21 << (ODD_ROW_W - 1)) - 64'd2);

  logic [12:0][DOUBLE_W-1:0] numerator_rows;
  logic parity;

  for (genvar i = 0; i < 4; i++) begin : g_numerator_q
    logic [6:0] recoded_share;
    logic [1:0] negative_one;

    assign recoded_share = {1'b0, s4_share[i], 1'b0};

    for (genvar k = 0; k < 3; k++) begin : g_digit
      logic [2:0] digit;
      logic negative;
      logic [ODD_ROW_W-1:0] magnitude;
      logic [ODD_ROW_W-1:0] row;
      logic [DOUBLE_W-1:0] placed;

      assign digit = recoded_share[2*k +: 3];
      assign negative = digit[2] & ~(digit[1] & digit[0]);
      assign magnitude = (digit[1] ^ digit[0]) ? ODD_ROW_W'($signed({q[i], 1'b1})) :
                         ((digit == 3'b100) | (digit == 3'b011)) ? ODD_ROW_W'($signed({q[i], 1'b1})) << 1 : '0;
      assign row = negative ? ~magnitude : magnitude;
      assign placed = DOUBLE_W'({~row[ODD_ROW_W-1], row[ODD_ROW_W-2:0]}) << (2 * k);

      if (k == 0) begin : g_first
        assign numerator_rows[3*i+k] = placed;
      end else begin : g_next
        assign numerator_rows[3*i+k] = placed | (DOUBLE_W'(negative_one[k-1]) << (2 * k - 2));
      end

      if (k < 2) begin : g_negative
        assign negative_one[k] = negative;
      end
    end
  end

  assign parity = s4_share[0][0] ^ s4_share[1][0] ^ s4_share[2][0] ^ s4_share[3][0];
  assign numerator_rows[12] = parity ? DOUBLE_CONSTANT - DOUBLE_W'(1) : DOUBLE_CONSTANT;

  // Booth digits of the reciprocal L(V - 1), decoded here to keep the fanout
  // of the blend rows short

  localparam int DIGITS = (RECIPROCAL_W + 2) / 2;

  logic [6:0] share_total;
  logic [RECIPROCAL_W+1:0] recoded;

  assign share_total = 7'(s4_share[0]) + 7'(s4_share[1]) + 7'(s4_share[2]) + 7'(s4_share[3]);
  assign recoded = {1'b0, RECIPROCAL_W'(DIVISION[6'(share_total - 7'd1)]), 1'b0};

  logic [NUMERATOR_W-1:0] numerator;
  logic [DIGITS-1:0] s5_negative;
  logic [DIGITS-1:0] s5_single;
  logic [DIGITS-1:0] s5_double;

  always_ff @(posedge stage_clk[5]) begin
    for (int k = 0; k < DIGITS; k++) begin
      s5_negative[k] <= recoded[2*k+2];
      s5_single[k] <= recoded[2*k+1] ^ recoded[2*k];
      s5_double[k] <= (recoded[2*k +: 3] == 3'b100) | (recoded[2*k +: 3] == 3'b011);
    end
  end


  // Last stages: blend product, clamp and rounding
  //
  // Radix-4 Booth digits of the reciprocal select +-1 or +-2 times the
  // numerator. A negative digit inverts its row and adds one at the row's
  // lowest bit through the correction row.

  localparam int ROW_W = NUMERATOR_W + 2;

  function automatic logic [BLEND_W-1:0] booth_constant();
    logic [BLEND_W-1:0] value;
    value = '0;
    for (int k = 0; k < DIGITS; k++) begin
      value = value - (BLEND_W'(1) << (ROW_W - 1 + 2 * k));
    end
    return value;
  endfunction

  localparam logic [BLEND_W-1:0] BOOTH_CONSTANT = booth_constant();

  logic [DIGITS+1:0][BLEND_W-1:0] blend_rows;
  logic [BLEND_W-1:0] negative_ones;

  for (genvar k = 0; k < DIGITS; k++) begin : g_booth
    logic [ROW_W-1:0] magnitude;
    logic [ROW_W-1:0] row;

    assign magnitude = s5_single[k] ? ROW_W'($signed(numerator)) :
                       s5_double[k] ? ROW_W'($signed(numerator)) << 1 : '0;
    assign row = s5_negative[k] ? ~magnitude : magnitude;
    assign blend_rows[k] = BLEND_W'({~row[ROW_W-1], row[ROW_W-2:0]}) << (2 * k);
    assign negative_ones[2*k] = s5_negative[k];
    assign negative_ones[2*k+1] = 1'b0;
  end

  assign negative_ones[BLEND_W-1:2*DIGITS] = '0;
  assign blend_rows[DIGITS] = negative_ones;
  assign blend_rows[DIGITS+1] = BOOTH_CONSTANT;

  // Shared multiplier
  //
  // Each product is reduced to carry-save form in one cycle and added up from
  // the kept rows in the next: q1 in cycles 0 and 1, q2 in 1 and 2, q3 in 2
  // and 3, the numerator in 4 and 5, and the blend in 6, whose final add is
  // the clamp stage. The q terms are (32 * base + 31 - x * p) >> 5 with
  // -x * p taken as ~x * p + p and p in radix-4 Booth digits. The NN and NW
  // steps of q3 enter with a plus sign, so they are not inverted.

  localparam int UNIT_ROWS = 17;
  localparam int FACTOR_W = TRUE_ERROR_W;
  localparam int PRODUCT_ROW_W = FACTOR_W + 1;
  localparam logic [DOUBLE_W-1:0] Q_CONSTANT =
    DOUBLE_W'(-(64'd5 * ((64'd1 << 24) + (64'd1 << 26) + (64'd1 << 28))) - (64'd1 << 23));

  logic q_mode;

  assign q_mode = |stage_valid[2:0];

  // slot operands by cycle

  logic [FACTOR_W-1:0] multiplicand [5];
  logic [4:0] factor [5];
  logic signed [15:0] base;
  logic [6:0] factor_total;

  assign multiplicand[0] = stage_valid[2] ? ~true_nw : ~true_w;
  assign multiplicand[1] = ~true_n;
  assign multiplicand[2] = stage_valid[1] ? ~true_nw : ~true_ne;
  assign multiplicand[3] = FACTOR_W'($signed({s1_north_step, 3'b000}));
  assign multiplicand[4] = FACTOR_W'($signed({s1_west_step, 3'b000}));

  assign factor[0] = stage_valid[0] ? p1 : stage_valid[1] ? p2 : p3a;
  assign factor[1] = stage_valid[0] ? p1 : stage_valid[1] ? p2 : p3b;
  assign factor[2] = stage_valid[0] ? p1 : stage_valid[1] ? p2 : p3c;
  assign factor[3] = stage_valid[2] ? p3d : 5'd0;
  assign factor[4] = stage_valid[2] ? p3e : 5'd0;

  assign base = stage_valid[1] ? s0_w : s0_n;
  assign factor_total = 7'(factor[0]) + 7'(factor[1]) + 7'(factor[2]);

  // product rows

  logic [DOUBLE_W-1:0] product_rows [15];

  for (genvar s = 0; s < 5; s++) begin : g_slot
    logic [6:0] recoded_factor;
    logic [1:0] negative_one;

    assign recoded_factor = {1'b0, factor[s], 1'b0};

    for (genvar k = 0; k < 3; k++) begin : g_digit
      logic [2:0] digit;
      logic negative;
      logic [PRODUCT_ROW_W-1:0] magnitude;
      logic [PRODUCT_ROW_W-1:0] row;
      logic [DOUBLE_W-1:0] placed;

      assign digit = recoded_factor[2*k +: 3];
      assign negative = digit[2] & ~(digit[1] & digit[0]);
      assign magnitude = (digit[1] ^ digit[0]) ? PRODUCT_ROW_W'($signed(multiplicand[s])) :
                         ((digit == 3'b100) | (digit == 3'b011)) ? PRODUCT_ROW_W'($signed(multiplicand[s])) << 1 : '0;
      assign row = negative ? ~magnitude : magnitude;
      assign placed = DOUBLE_W'({~row[PRODUCT_ROW_W-1], row[PRODUCT_ROW_W-2:0]}) << (2 * k);

      if (k == 0) begin : g_first
        assign product_rows[3*s+k] = placed;
      end else begin : g_next
        assign product_rows[3*s+k] = placed | (DOUBLE_W'(negative_one[k-1]) << (2 * k - 2));
      end

      if (k < 2) begin : g_negative
        assign negative_one[k] = negative;
      end
    end
  end

  // rows by cycle

  logic [UNIT_ROWS-1:0][BLEND_W-1:0] unit_rows;
  logic [BLEND_W-1:0] unit_sum;
  logic [BLEND_W-1:0] unit_carry;

  for (genvar r = 0; r < UNIT_ROWS; r++) begin : g_unit_row
    logic [BLEND_W-1:0] q_row;
    logic [BLEND_W-1:0] numerator_row;
    logic [BLEND_W-1:0] blend_row;

    if (r < 15) begin : g_product
      assign q_row = BLEND_W'(product_rows[r]);
    end else if (r == 15) begin : g_base
      assign q_row = BLEND_W'({~base[15], base[14:0], 8'h1f});
    end else begin : g_constant
      assign q_row = BLEND_W'(Q_CONSTANT | DOUBLE_W'(factor_total));
    end

    if (r < 13) begin : g_shared
      assign numerator_row = BLEND_W'(numerator_rows[r]);
      assign blend_row = blend_rows[r];
    end else begin : g_q_only
      assign numerator_row = '0;
      assign blend_row = '0;
    end

    assign unit_rows[r] = ({BLEND_W{q_mode}} & q_row) |
                          ({BLEND_W{stage_valid[4]}} & numerator_row) |
                          ({BLEND_W{stage_valid[6]}} & blend_row);
  end

  mrt_wp_compress #(
    .ROWS(UNIT_ROWS),
    .WIDTH(BLEND_W)
  ) u_unit (
    .rows(unit_rows),
    .sum(unit_sum),
    .carry(unit_carry)
  );

  // kept rows

  logic [BLEND_W-1:0] kept_sum;
  logic [BLEND_W-1:0] kept_carry;
  logic kept_clk;

  mrt_clock_gate u_kept_gate (
    .clk(core_clk),
    .enable(q_mode | stage_valid[4] | stage_valid[6] | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept_sum <= unit_sum;
    kept_carry <= unit_carry;
  end

  // final adds of q1, q2, q3 and the numerator

  logic [DOUBLE_W-1:0] unit_total;

  assign unit_total = kept_sum[DOUBLE_W-1:0] + kept_carry[DOUBLE_W-1:0];

  always_ff @(posedge stage_clk[2]) begin
    s2_q1 <= unit_total[31:5];
  end

  always_ff @(posedge stage_clk[3]) begin
    s3_q2 <= unit_total[31:5];
  end

  always_ff @(posedge stage_clk[4]) begin
    s4_q3 <= unit_total[32:5];
  end

  always_ff @(posedge stage_clk[6]) begin
    numerator <= unit_total[DOUBLE_W-1:1];
  end

  logic [BLEND_W-1:0] blend_sum;
  logic [BLEND_W-1:0] blend_carry;

  assign blend_sum = kept_sum;
  assign blend_carry = kept_carry;


  // The blend is the upper part of sum + carry. Its rounding and its
  // comparisons with the clamp bounds are added up beside it from the same
  // two rows and the carry out of the low part, instead of after it.

  localparam int HIGH_W = BLEND_W - 24;

  logic [HIGH_W-1:0] high_sum;
  logic [HIGH_W-1:0] high_carry;
  logic low_carry;
  logic [24:0] low_total;

  assign high_sum = blend_sum[BLEND_W-1:24];
  assign high_carry = blend_carry[BLEND_W-1:24];
  assign low_total = 25'(blend_sum[23:0]) + 25'(blend_carry[23:0]);
  assign low_carry = low_total[24];

  logic [HIGH_W-1:0] low_bound;
  logic [HIGH_W-1:0] high_bound;

  assign low_bound = HIGH_W'($signed({s1_low, 3'b000}));
  assign high_bound = HIGH_W'($signed({s1_high, 3'b000}));

  function automatic logic [HIGH_W-1:0] add_three(logic [HIGH_W-1:0] a, logic [HIGH_W-1:0] b,
                                                  logic [HIGH_W-1:0] c, logic carry_one, logic carry_in);
    logic [HIGH_W-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return (a ^ b ^ c) + {majority[HIGH_W-2:0], carry_one} + HIGH_W'(carry_in);
  endfunction

  logic signed [HIGH_W-1:0] blend;
  logic signed [HIGH_W-1:0] blend_rounded;
  logic [HIGH_W-1:0] below_test;
  logic [HIGH_W-1:0] above_test;
  logic below;
  logic above;

  assign blend = high_sum + high_carry + HIGH_W'(low_carry);
  assign blend_rounded = add_three(high_sum, high_carry, HIGH_W'(3), 1'b0, low_carry);
  assign below_test = add_three(high_sum, high_carry, ~low_bound, 1'b1, low_carry);
  assign above_test = add_three(high_sum, high_carry, ~high_bound, 1'b0, low_carry);
  assign below = ~s1_keep & below_test[HIGH_W-1];
  assign above = ~s1_keep & ~above_test[HIGH_W-1];

  always_ff @(posedge stage_clk[LAST]) begin
    if (below) begin
      pred3 <= PRED3_W'($signed(low_bound));
      prediction <= PREDICTION_W'(s1_low);
    end else if (above) begin
      pred3 <= PRED3_W'($signed(high_bound));
      prediction <= PREDICTION_W'(s1_high);
    end else begin
      pred3 <= PRED3_W'(blend);
      prediction <= PREDICTION_W'(blend_rounded >>> 3);
    end
    subpred <= {q[3], q[2], q[1], q[0]};
  end

endmodule
