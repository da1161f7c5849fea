// Core reset synchronizer: asserts at once, releases on the second edge
module mrt_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // In scan mode the port drives the reset directly so that ATPG controls it.
  assign rst_n_sync = scan_mode ? rst_n : sync_q;

endmodule
