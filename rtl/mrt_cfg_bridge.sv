// Core side of the AHB crossing and west end of the configuration bus.
// A request is taken only on a rising edge of the synchronized request seen
// since the last core reset, and its address and data are read from the
// fabric side's held flops, which stay still until the acknowledge has
// fallen. The answer is parked in flops without reset before the acknowledge
// rises, and the core reset state is stretched so that the fabric side
// always sees it.
module mrt_cfg_bridge (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,

  // fabric side, asynchronous
  input  logic        fab_req,
  input  logic        fab_write,
  input  logic [15:2] fab_addr,
  input  logic [31:0] fab_wdata,
  output logic        core_ack,
  output logic        core_error,
  output logic [31:0] core_rdata,
  output logic        core_reset_state,

  // configuration bus
  output logic        bus_req_valid,
  output logic        bus_req_write,
  output logic [15:2] bus_req_addr,
  output logic [31:0] bus_req_wdata,
  input  logic        bus_rsp_valid,
  input  logic        bus_rsp_error,
  input  logic [31:0] bus_rsp_rdata
);

  localparam int RESET_HOLD = 8;

  logic                          req_sync;
  logic                          req_seen_q;
  logic                          ack_q;
  logic                          rsp_clk;
  logic                          error_q;
  logic [31:0]                   rdata_q;
  logic [$clog2(RESET_HOLD)-1:0] hold_count_q;
  logic                          reset_state_q;

  // request edge
  mrt_sync u_req_sync (
    .clk(core_clk),
    .d(fab_req),
    .q(req_sync)
  );

  // A request that is already high when the core leaves reset belongs to an
  // access that the fabric side has ended with ERROR, so we start with the
  // request marked as seen.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      req_seen_q <= 1'b1;
    end else begin
      req_seen_q <= req_sync;
    end
  end

  assign bus_req_valid = req_sync & !req_seen_q;
  assign bus_req_write = fab_write;
  assign bus_req_addr = fab_addr;
  assign bus_req_wdata = fab_wdata;

  // acknowledge
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= bus_rsp_valid | (ack_q & req_sync);
    end
  end

  // parked answer
  mrt_clock_gate u_rsp_gate (
    .clk(core_clk),
    .enable(bus_rsp_valid | !core_reset_n),
    .test_enable(scan_en),
    .gated_clk(rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    error_q <= bus_rsp_error;
    rdata_q <= bus_rsp_rdata;
  end

  // reset state for the fabric side
  // A core reset may last only two core_clk cycles here, less than one
  // fab_clk period, so we hold the state for seven more edges to make sure
  // that the fabric synchronizer sees it.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      hold_count_q <= '1;
      reset_state_q <= 1'b1;
    end else begin
      if (hold_count_q != '0) begin
        hold_count_q <= hold_count_q - 1'b1;
      end
      reset_state_q <= (hold_count_q != '0);
    end
  end

  assign core_ack = ack_q;
  assign core_error = error_q;
  assign core_rdata = rdata_q;
  assign core_reset_state = reset_state_q;

endmodule
