// Four-entry output queue of the sample lane, head in entry 0
module mrt_sample_queue
  import mrt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                push,
  input  logic [SAMPLE_W-1:0] push_data,
  input  logic                push_last,
  output logic                space,
  output logic                last_taken,
  output logic                smp_valid,
  input  logic                smp_ready,
  output logic [SAMPLE_W-1:0] smp_data
);

  localparam int DEPTH = 4;

  logic [SAMPLE_W-1:0] data [DEPTH];
  logic [DEPTH-1:0]    last;
  logic [2:0]          count;
  logic                pop;
  logic [2:0]          count_after_pop;
  logic                queue_clk;

  assign pop = smp_valid & smp_ready;
  assign count_after_pop = count - 3'(pop);
  assign last_taken = pop & last[0];
  assign space = (count != 3'(DEPTH));
  assign smp_data = data[0];

  mrt_clock_gate u_gate (
    .clk(clk),
    .enable(push | pop | !rst_n),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      count <= '0;
      smp_valid <= 1'b0;
      last <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        data[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && (count_after_pop == 3'(i))) begin
          data[i] <= push_data;
          last[i] <= push_last;
        end else if (pop && (i < DEPTH - 1)) begin
          data[i] <= data[i+1];
          last[i] <= last[i+1];
        end
      end
      count <= count_after_pop + 3'(push);
      smp_valid <= (count_after_pop != '0) || push;
    end
  end

endmodule
