// Minelauva-MRT top: eight tiles, their slices, the configuration bus and the AHB slave
module mrt_top
  import mrt_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fab_clk,
  input  logic                   fab_rst_n,

  // entropy decoder, north
  output logic [LANES-1:0]       ctx_valid,
  input  logic [LANES-1:0]       ctx_ready,
  output logic [8*LANES-1:0]     ctx_data,
  input  logic [LANES-1:0]       res_valid,
  output logic [LANES-1:0]       res_ready,
  input  logic [32*LANES-1:0]    res_data,

  // inverse transform, south
  output logic [LANES-1:0]       smp_valid,
  input  logic [LANES-1:0]       smp_ready,
  output logic [16*LANES-1:0]    smp_data,

  // AHB-Lite, west
  input  logic                   ahb_hsel,
  input  logic [15:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,
  output logic                   ahb_irq,

  // scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TILE_CHAINS = LANES * TILE_SCAN_CHAINS;

  logic             core_rst_n_sync;
  logic             core_reset_stage_q;
  logic             core_reset_n_q;
  logic             core_reset_n;
  logic [LANES-1:0] lane_irq;
  logic             core_irq_q;

  logic             fab_req;
  logic             fab_write;
  logic [15:2]      fab_addr;
  logic [31:0]      fab_wdata;
  logic             core_ack;
  logic             core_error;
  logic [31:0]      core_rdata;
  logic             core_reset_state;

  // configuration bus, index 0 at the bridge
  logic             chain_req_valid [CFG_STAGES+1];
  logic             chain_req_write [CFG_STAGES+1];
  logic [15:2]      chain_req_addr [CFG_STAGES+1];
  logic [31:0]      chain_req_wdata [CFG_STAGES+1];
  logic             chain_rsp_valid [CFG_STAGES+1];
  logic             chain_rsp_error [CFG_STAGES+1];
  logic [31:0]      chain_rsp_rdata [CFG_STAGES+1];
  logic             slice_rsp_valid [LANES];
  logic             slice_rsp_error [LANES];
  logic [31:0]      slice_rsp_rdata [LANES];

  // core reset
  // Everything that is clocked takes its reset from the plain flops behind
  // this synchronizer; the lanes close their ports through their own.
  mrt_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(core_rst_n_sync)
  );

  always_ff @(posedge core_clk) begin
    core_reset_stage_q <= core_rst_n_sync;
    core_reset_n_q <= core_reset_stage_q;
  end

  assign core_reset_n = core_reset_n_q;

  // AHB slave and crossing
  mrt_ahb_slave u_ahb_slave (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .fab_req(fab_req),
    .fab_write(fab_write),
    .fab_addr(fab_addr),
    .fab_wdata(fab_wdata),
    .core_ack(core_ack),
    .core_error(core_error),
    .core_rdata(core_rdata),
    .core_reset_state(core_reset_state),
    .core_irq(core_irq_q)
  );

  mrt_cfg_bridge u_cfg_bridge (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .fab_req(fab_req),
    .fab_write(fab_write),
    .fab_addr(fab_addr),
    .fab_wdata(fab_wdata),
    .core_ack(core_ack),
    .core_error(core_error),
    .core_rdata(core_rdata),
    .core_reset_state(core_reset_state),
    .bus_req_valid(chain_req_valid[0]),
    .bus_req_write(chain_req_write[0]),
    .bus_req_addr(chain_req_addr[0]),
    .bus_req_wdata(chain_req_wdata[0]),
    .bus_rsp_valid(chain_rsp_valid[0]),
    .bus_rsp_error(chain_rsp_error[0]),
    .bus_rsp_rdata(chain_rsp_rdata[0])
  );

  // configuration bus stages, one for each tile pair
  assign chain_rsp_valid[CFG_STAGES] = 1'b0;
  assign chain_rsp_error[CFG_STAGES] = 1'b0;
  assign chain_rsp_rdata[CFG_STAGES] = '0;

  for (genvar pair = 0; pair < CFG_STAGES; pair++) begin : g_pair
    mrt_cfg_stage u_cfg_stage (
      .core_clk(core_clk),
      .core_reset_n(core_reset_n),
      .scan_en(scan_en),
      .west_req_valid(chain_req_valid[pair]),
      .west_req_write(chain_req_write[pair]),
      .west_req_addr(chain_req_addr[pair]),
      .west_req_wdata(chain_req_wdata[pair]),
      .west_rsp_valid(chain_rsp_valid[pair]),
      .west_rsp_error(chain_rsp_error[pair]),
      .west_rsp_rdata(chain_rsp_rdata[pair]),
      .east_req_valid(chain_req_valid[pair+1]),
      .east_req_write(chain_req_write[pair+1]),
      .east_req_addr(chain_req_addr[pair+1]),
      .east_req_wdata(chain_req_wdata[pair+1]),
      .east_rsp_valid(chain_rsp_valid[pair+1]),
      .east_rsp_error(chain_rsp_error[pair+1]),
      .east_rsp_rdata(chain_rsp_rdata[pair+1]),
      .even_rsp_valid(slice_rsp_valid[2*pair]),
      .even_rsp_error(slice_rsp_error[2*pair]),
      .even_rsp_rdata(slice_rsp_rdata[2*pair]),
      .odd_rsp_valid(slice_rsp_valid[2*pair+1]),
      .odd_rsp_error(slice_rsp_error[2*pair+1]),
      .odd_rsp_rdata(slice_rsp_rdata[2*pair+1])
    );
  end

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                   tile_ctx_valid;
    logic                   tile_res_ready;
    logic                   tile_smp_valid;
    logic                   node_read;
    logic [7:0]             node_addr;
    logic [NODE_W-1:0]      node_data;
    logic                   row_in_valid;
    logic [COLUMN_W-1:0]    row_in_data;
    logic                   row_credit;
    logic                   row_out_valid;
    logic [COLUMN_W-1:0]    row_out_data;
    logic                   cfg_start;
    logic [7:0]             cfg_width_m1;
    logic [7:0]             cfg_height_m1;
    logic [15:0]            cfg_channel;
    logic [19:0]            cfg_stream;
    logic [WP_PARAMS_W-1:0] cfg_wp;
    logic                   cfg_busy;
    logic                   cfg_done;
    logic                   cfg_range_error;
    logic                   cfg_protocol_error;

    mrt_tile u_tile (
      .core_clk(core_clk),
      .core_rst_n(core_reset_n),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .scan_in(scan_in[lane*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
      .scan_out(scan_out[lane*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
      .ctx_valid(tile_ctx_valid),
      .ctx_ready(ctx_ready[lane]),
      .ctx_data(ctx_data[8*lane +: 8]),
      .res_valid(res_valid[lane]),
      .res_ready(tile_res_ready),
      .res_data(res_data[32*lane +: 32]),
      .smp_valid(tile_smp_valid),
      .smp_ready(smp_ready[lane]),
      .smp_data(smp_data[16*lane +: 16]),
      .node_read(node_read),
      .node_addr(node_addr),
      .node_data(node_data),
      .row_in_valid(row_in_valid),
      .row_in_data(row_in_data),
      .row_credit(row_credit),
      .row_out_valid(row_out_valid),
      .row_out_data(row_out_data),
      .cfg_start(cfg_start),
      .cfg_width_m1(cfg_width_m1),
      .cfg_height_m1(cfg_height_m1),
      .cfg_channel(cfg_channel),
      .cfg_stream(cfg_stream),
      .cfg_wp(cfg_wp),
      .cfg_busy(cfg_busy),
      .cfg_done(cfg_done),
      .cfg_range_error(cfg_range_error),
      .cfg_protocol_error(cfg_protocol_error)
    );

    mrt_slice #(
      .TILE_INDEX(lane)
    ) u_slice (
      .core_clk(core_clk),
      .core_reset_n(core_reset_n),
      .scan_en(scan_en),
      .bus_req_valid(chain_req_valid[lane/2+1]),
      .bus_req_write(chain_req_write[lane/2+1]),
      .bus_req_addr(chain_req_addr[lane/2+1]),
      .bus_req_wdata(chain_req_wdata[lane/2+1]),
      .bus_rsp_valid(slice_rsp_valid[lane]),
      .bus_rsp_error(slice_rsp_error[lane]),
      .bus_rsp_rdata(slice_rsp_rdata[lane]),
      .irq(lane_irq[lane]),
      .node_read(node_read),
      .node_addr(node_addr),
      .node_data(node_data),
      .row_in_valid(row_in_valid),
      .row_in_data(row_in_data),
      .row_credit(row_credit),
      .row_out_valid(row_out_valid),
      .row_out_data(row_out_data),
      .cfg_start(cfg_start),
      .cfg_width_m1(cfg_width_m1),
      .cfg_height_m1(cfg_height_m1),
      .cfg_channel(cfg_channel),
      .cfg_stream(cfg_stream),
      .cfg_wp(cfg_wp),
      .cfg_busy(cfg_busy),
      .cfg_done(cfg_done),
      .cfg_range_error(cfg_range_error),
      .cfg_protocol_error(cfg_protocol_error)
    );

    // Lane ports close as soon as core reset asserts. Each lane has its own
    // synchronizer beside its ports, because one at the west end is too far
    // from the east lanes to meet their output budget.
    logic port_open;

    mrt_reset_sync u_port_reset_sync (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .scan_mode(scan_mode),
      .rst_n_sync(port_open)
    );

    assign ctx_valid[lane] = tile_ctx_valid & port_open;
    assign res_ready[lane] = tile_res_ready & port_open;
    assign smp_valid[lane] = tile_smp_valid & port_open;
  end

  // interrupt, OR over the tiles
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_irq_q <= 1'b0;
    end else begin
      core_irq_q <= |lane_irq;
    end
  end

  // The top's own chains are stitched after placement.
  assign scan_out[SCAN_CHAINS-1:TILE_CHAINS] = '0;

endmodule
