// Node SRAM port: the tile's walk while it owns the SRAM, else configuration
module mrt_node_feeder (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,

  // tile
  input  logic        tile_owns,
  input  logic        node_read,
  input  logic [7:0]  node_addr,
  output logic [63:0] node_data,

  // configuration, from the slice's request register
  input  logic        cfg_access,
  input  logic        cfg_write,
  input  logic        cfg_high,
  input  logic [7:0]  cfg_index,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  // node SRAM
  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_addr,
  output logic [63:0] sram_wdata,
  input  logic [63:0] sram_rdata
);

  logic        hold_clk;
  logic        hold_load;
  logic [31:0] hold_low_q;
  logic        high_q;

  // low-half holding register
  assign hold_load = cfg_access & cfg_write & !cfg_high;

  mrt_clock_gate u_hold_gate (
    .clk(core_clk),
    .enable(hold_load | !core_reset_n),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!core_reset_n) begin
      hold_low_q <= '0;
    end else begin
      hold_low_q <= cfg_wdata;
    end
  end

  // SRAM pins
  // tile_owns is a register that only changes while no configuration access
  // is open, so the walk's index goes straight through one mux level.
  assign sram_enable = tile_owns ? node_read : (cfg_access & (cfg_high | !cfg_write));
  assign sram_write = !tile_owns & cfg_access & cfg_write & cfg_high;
  assign sram_addr = tile_owns ? node_addr : cfg_index;
  assign sram_wdata = {cfg_wdata, hold_low_q};

  // read data
  always_ff @(posedge core_clk) begin
    high_q <= cfg_high;
  end

  assign node_data = sram_rdata;
  assign cfg_rdata = high_q ? sram_rdata[63:32] : sram_rdata[31:0];

endmodule
