// Configuration bus stage for one tile pair: requests east, responses west
module mrt_cfg_stage (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,

  // west side
  input  logic        west_req_valid,
  input  logic        west_req_write,
  input  logic [15:2] west_req_addr,
  input  logic [31:0] west_req_wdata,
  output logic        west_rsp_valid,
  output logic        west_rsp_error,
  output logic [31:0] west_rsp_rdata,

  // east side, also seen by the pair
  output logic        east_req_valid,
  output logic        east_req_write,
  output logic [15:2] east_req_addr,
  output logic [31:0] east_req_wdata,
  input  logic        east_rsp_valid,
  input  logic        east_rsp_error,
  input  logic [31:0] east_rsp_rdata,

  // the pair's slices
  input  logic        even_rsp_valid,
  input  logic        even_rsp_error,
  input  logic [31:0] even_rsp_rdata,
  input  logic        odd_rsp_valid,
  input  logic        odd_rsp_error,
  input  logic [31:0] odd_rsp_rdata
);

  logic        req_clk;
  logic        rsp_clk;
  logic        req_valid_q;
  logic        req_write_q;
  logic [15:2] req_addr_q;
  logic [31:0] req_wdata_q;
  logic        rsp_valid_d;
  logic        rsp_error_d;
  logic [31:0] rsp_rdata_d;
  logic        rsp_valid_q;
  logic        rsp_error_q;
  logic [31:0] rsp_rdata_q;

  // request register
  mrt_clock_gate u_req_gate (
    .clk(core_clk),
    .enable(west_req_valid | !core_reset_n),
    .test_enable(scan_en),
    .gated_clk(req_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= west_req_valid;
    end
  end

  always_ff @(posedge req_clk) begin
    req_write_q <= west_req_write;
    req_addr_q <= west_req_addr;
    req_wdata_q <= west_req_wdata;
  end

  assign east_req_valid = req_valid_q;
  assign east_req_write = req_write_q;
  assign east_req_addr = req_addr_q;
  assign east_req_wdata = req_wdata_q;

  // response merge
  // Only one access is in flight on the bus, so at most one source is valid.
  assign rsp_valid_d = east_rsp_valid | even_rsp_valid | odd_rsp_valid;
  assign rsp_error_d = (east_rsp_valid & east_rsp_error)
                     | (even_rsp_valid & even_rsp_error)
                     | (odd_rsp_valid & odd_rsp_error);
  assign rsp_rdata_d = ({32{east_rsp_valid}} & east_rsp_rdata)
                     | ({32{even_rsp_valid}} & even_rsp_rdata)
                     | ({32{odd_rsp_valid}} & odd_rsp_rdata);

  // response register
  mrt_clock_gate u_rsp_gate (
    .clk(core_clk),
    .enable(rsp_valid_d | !core_reset_n),
    .test_enable(scan_en),
    .gated_clk(rsp_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_valid_d;
    end
  end

  always_ff @(posedge rsp_clk) begin
    rsp_error_q <= rsp_error_d;
    rsp_rdata_q <= rsp_rdata_d;
  end

  assign west_rsp_valid = rsp_valid_q;
  assign west_rsp_error = rsp_error_q;
  assign west_rsp_rdata = rsp_rdata_q;

endmodule
