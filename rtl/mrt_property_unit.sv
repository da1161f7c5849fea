// Context properties of the next sample. The four true errors are taken
// through their edge rules in the read cycle and registered, and property
// 15 is picked from their magnitudes in the property cycle. Every property
// leaves here sign extended to PROPERTY_W bits for the walker's compare.
module mrt_property_unit
  import mrt_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           load_errors,
  input  logic                           load,

  input  logic                           first_col,
  input  logic                           last_col,
  input  logic                           first_row,
  input  logic signed [TRUE_ERROR_W-1:0] terr_w,
  input  logic signed [TRUE_ERROR_W-1:0] terr_n_next,
  input  logic signed [TRUE_ERROR_W-1:0] terr_nw_next,
  input  logic signed [TRUE_ERROR_W-1:0] terr_ne_next,

  input  logic signed [SAMPLE_W-1:0]     n,
  input  logic signed [SAMPLE_W-1:0]     w,
  input  logic signed [SAMPLE_W-1:0]     nw,
  input  logic signed [SAMPLE_W-1:0]     ne,
  input  logic signed [SAMPLE_W-1:0]     nn,
  input  logic signed [SAMPLE_W-1:0]     ww,
  input  logic [7:0]                     sample_x,
  input  logic [7:0]                     sample_y,
  input  logic                           sample_first_col,
  input  logic [15:0]                    channel,
  input  logic [19:0]                    stream,

  output logic [16*PROPERTY_W-1:0]       properties
);

  localparam int T = TRUE_ERROR_W;

  // true errors after the edge rules

  logic signed [T-1:0] true_error [4];
  logic                error_clk;
  logic signed [T-1:0] neighbour_error [4];
  logic [T-1:0]        magnitude [4];

  assign true_error[0] = first_col ? '0 : terr_w;
  assign true_error[1] = first_row ? '0 : terr_n_next;
  assign true_error[2] = first_col ? true_error[1] : (first_row ? '0 : terr_nw_next);
  assign true_error[3] = last_col ? true_error[1] : (first_row ? '0 : terr_ne_next);

  mrt_clock_gate u_error_gate (
    .clk(clk),
    .enable(load_errors | !rst_n),
    .test_enable(scan_en),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        neighbour_error[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        neighbour_error[i] <= true_error[i];
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_magnitude
    assign magnitude[i] = neighbour_error[i][T-1] ? T'(-neighbour_error[i]) : neighbour_error[i];
  end

  // property 15: the first of tW, tN, tNW, tNE with the largest magnitude

  logic [3:0]          pick;
  logic signed [T-1:0] largest_error;

  assign pick[0] = (magnitude[0] >= magnitude[1]) && (magnitude[0] >= magnitude[2]) && (magnitude[0] >= magnitude[3]);
  assign pick[1] = (magnitude[1] > magnitude[0]) && (magnitude[1] >= magnitude[2]) && (magnitude[1] >= magnitude[3]);
  assign pick[2] = (magnitude[2] > magnitude[0]) && (magnitude[2] > magnitude[1]) && (magnitude[2] >= magnitude[3]);
  assign pick[3] = !(pick[0] || pick[1] || pick[2]);

  always_comb begin
    largest_error = '0;
    for (int i = 0; i < 4; i++) begin
      if (pick[i]) begin
        largest_error = neighbour_error[i];
      end
    end
  end

  // neighbour properties

  logic signed [16:0] abs_n;
  logic signed [16:0] abs_w;
  logic signed [17:0] gradient;
  logic signed [17:0] previous_gradient;
  logic signed [17:0] gradient_step;

  assign abs_n = (n < 0) ? -17'(n) : 17'(n);
  assign abs_w = (w < 0) ? -17'(w) : 17'(w);
  assign gradient = 18'(w) + 18'(n) - 18'(nw);

  // registers

  logic                       property_clk;
  logic [15:0]                p_channel;
  logic [19:0]                p_stream;
  logic [7:0]                 p_y;
  logic [7:0]                 p_x;
  logic [16:0]                p_abs_n;
  logic [16:0]                p_abs_w;
  logic signed [15:0]         p_n;
  logic signed [15:0]         p_w;
  logic signed [17:0]         p_gradient_step;
  logic signed [17:0]         p_gradient;
  logic signed [16:0]         p_w_nw;
  logic signed [16:0]         p_nw_n;
  logic signed [16:0]         p_n_ne;
  logic signed [16:0]         p_n_nn;
  logic signed [16:0]         p_w_ww;
  logic signed [T-1:0]        p_largest_error;

  // property 9 of sample (x-1, y) is still in its register, and counts as 0 at x = 0
  assign previous_gradient = sample_first_col ? '0 : p_gradient;
  assign gradient_step = 18'(w) - previous_gradient;

  mrt_clock_gate u_property_gate (
    .clk(clk),
    .enable(load | !rst_n),
    .test_enable(scan_en),
    .gated_clk(property_clk)
  );

  always_ff @(posedge property_clk) begin
    if (!rst_n) begin
      p_channel <= '0;
      p_stream <= '0;
      p_y <= '0;
      p_x <= '0;
      p_abs_n <= '0;
      p_abs_w <= '0;
      p_n <= '0;
      p_w <= '0;
      p_gradient_step <= '0;
      p_gradient <= '0;
      p_w_nw <= '0;
      p_nw_n <= '0;
      p_n_ne <= '0;
      p_n_nn <= '0;
      p_w_ww <= '0;
      p_largest_error <= '0;
    end else begin
      p_channel <= channel;
      p_stream <= stream;
      p_y <= sample_y;
      p_x <= sample_x;
      p_abs_n <= abs_n;
      p_abs_w <= abs_w;
      p_n <= n;
      p_w <= w;
      p_gradient_step <= gradient_step;
      p_gradient <= gradient;
      p_w_nw <= 17'(w) - 17'(nw);
      p_nw_n <= 17'(nw) - 17'(n);
      p_n_ne <= 17'(n) - 17'(ne);
      p_n_nn <= 17'(n) - 17'(nn);
      p_w_ww <= 17'(w) - 17'(ww);
      p_largest_error <= largest_error;
    end
  end

  assign properties[0*PROPERTY_W +: PROPERTY_W] = PROPERTY_W'(p_channel);
  assign properties[1*PROPERTY_W +: PROPERTY_W] = PROPERTY_W'(p_stream);
  assign properties[2*PROPERTY_W +: PROPERTY_W] = PROPERTY_W'(p_y);
  assign properties[3*PROPERTY_W +: PROPERTY_W] = PROPERTY_W'(p_x);
  assign properties[4*PROPERTY_W +: PROPERTY_W] = PROPERTY_W'(p_abs_n);
  assign properties[5*PROPERTY_W +: PROPERTY_W] = PROPERTY_W'(p_abs_w);
  assign properties[6*PROPERTY_W +: PROPERTY_W] = PROPERTY_W'(p_n);
  assign properties[7*PROPERTY_W +: PROPERTY_W] = PROPERTY_W'(p_w);
  assign properties[8*PROPERTY_W +: PROPERTY_W] = PROPERTY_W'(p_gradient_step);
  assign properties[9*PROPERTY_W +: PROPERTY_W] = PROPERTY_W'(p_gradient);
  assign properties[10*PROPERTY_W +: PROPERTY_W] = PROPERTY_W'(p_w_nw);
  assign properties[11*PROPERTY_W +: PROPERTY_W] = PROPERTY_W'(p_nw_n);
  assign properties[12*PROPERTY_W +: PROPERTY_W] = PROPERTY_W'(p_n_ne);
  assign properties[13*PROPERTY_W +: PROPERTY_W] = PROPERTY_W'(p_n_nn);
  assign properties[14*PROPERTY_W +: PROPERTY_W] = PROPERTY_W'(p_w_ww);
  assign properties[15*PROPERTY_W +: PROPERTY_W] = PROPERTY_W'(p_largest_error);

endmodule
