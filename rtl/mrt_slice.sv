// One tile's share of the top: its registers, feeders and SRAMs.
// A configuration access for this tile is registered here and then served
// from the header and status registers or the node SRAM. While the tile
// owns the node SRAM (from the START write until cfg_busy falls), tree
// accesses and header writes are refused with ERROR instead of waiting for
// the group to end.
module mrt_slice
  import mrt_pkg::*;
#(
  parameter int TILE_INDEX = 0
) (
  input  logic                core_clk,
  input  logic                core_reset_n,
  input  logic                scan_en,

  // configuration bus
  input  logic                bus_req_valid,
  input  logic                bus_req_write,
  input  logic [15:2]         bus_req_addr,
  input  logic [31:0]         bus_req_wdata,
  output logic                bus_rsp_valid,
  output logic                bus_rsp_error,
  output logic [31:0]         bus_rsp_rdata,
  output logic                irq,

  // tile
  input  logic                node_read,
  input  logic [7:0]          node_addr,
  output logic [NODE_W-1:0]   node_data,
  output logic                row_in_valid,
  output logic [COLUMN_W-1:0] row_in_data,
  input  logic                row_credit,
  input  logic                row_out_valid,
  input  logic [COLUMN_W-1:0] row_out_data,
  output logic                cfg_start,
  output logic [7:0]          cfg_width_m1,
  output logic [7:0]          cfg_height_m1,
  output logic [15:0]         cfg_channel,
  output logic [19:0]         cfg_stream,
  output logic [WP_PARAMS_W-1:0] cfg_wp,
  input  logic                cfg_busy,
  input  logic                cfg_done,
  input  logic                cfg_range_error,
  input  logic                cfg_protocol_error
);

  // register numbers, offset 0x1000 + 4 * number
  localparam logic [3:0] REG_CTRL = 4'd0;
  localparam logic [3:0] REG_STATUS = 4'd1;
  localparam logic [3:0] REG_SIZE = 4'd2;
  localparam logic [3:0] REG_CHANNEL = 4'd3;
  localparam logic [3:0] REG_STREAM = 4'd4;
  localparam logic [3:0] REG_WP0 = 4'd5;
  localparam logic [3:0] REG_WP1 = 4'd6;
  localparam logic [3:0] REG_WP2 = 4'd7;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'd8;

  logic        own_request;
  logic        access_clk;
  logic        access_q;
  logic        access_write_q;
  logic        access_node_q;
  logic [10:2] access_offset_q;
  logic [31:0] access_wdata_q;
  logic        node_access;
  logic [3:0]  reg_number;
  logic        header_register;
  logic        refused;
  logic        reg_write;
  logic        header_write;
  logic        start_write;
  logic        node_read_open;
  logic        owns_q;
  logic        start_q;
  logic        read_wait_q;
  logic [3:1]  status_q;
  logic [3:1]  status_set;
  logic [3:1]  status_clear;
  logic        irq_q;
  logic        header_clk;
  logic [7:0]  width_m1_q;
  logic [7:0]  height_m1_q;
  logic [15:0] channel_q;
  logic [19:0] stream_q;
  logic [4:0]  p1_q;
  logic [4:0]  p2_q;
  logic [4:0]  p3a_q;
  logic [4:0]  p3b_q;
  logic [4:0]  p3c_q;
  logic [4:0]  p3d_q;
  logic [4:0]  p3e_q;
  logic [3:0]  w0_q;
  logic [3:0]  w1_q;
  logic [3:0]  w2_q;
  logic [3:0]  w3_q;
  logic [3:1]  irq_enable_q;
  logic [31:0] reg_rdata;
  logic [31:0] node_rdata;
  logic        rsp_load;
  logic        rsp_clk;
  logic        rsp_valid_q;
  logic        rsp_error_q;
  logic [31:0] rsp_rdata_q;
  logic        row_sram_enable;
  logic        row_sram_write;
  logic [7:0]  row_sram_addr;
  logic [COLUMN_W-1:0] row_sram_wdata;
  logic [COLUMN_W-1:0] row_sram_rdata;
  logic        node_sram_enable;
  logic        node_sram_write;
  logic [7:0]  node_sram_addr;
  logic [NODE_W-1:0] node_sram_wdata;
  logic [NODE_W-1:0] node_sram_rdata;

  // request register
  assign own_request = bus_req_valid && (bus_req_addr[15:13] == 3'(TILE_INDEX));

  mrt_clock_gate u_access_gate (
    .clk(core_clk),
    .enable(own_request | !core_reset_n),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write_q <= bus_req_write;
    access_node_q <= !bus_req_addr[12];
    access_offset_q <= bus_req_addr[10:2];
    access_wdata_q <= bus_req_wdata;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      access_q <= 1'b0;
    end else begin
      access_q <= own_request;
    end
  end

  // decode
  // The AHB slave lets through only mapped offsets, so the register number
  // and node index are taken from their own bits.
  assign node_access = access_node_q;
  assign reg_number = access_offset_q[5:2];
  assign header_register = (reg_number >= REG_SIZE) && (reg_number <= REG_WP2);
  assign refused = owns_q && (node_access
                              || (access_write_q && header_register)
                              || (access_write_q && (reg_number == REG_CTRL) && access_wdata_q[0]));
  assign reg_write = access_q && access_write_q && !node_access && !refused;
  assign header_write = reg_write && (header_register || (reg_number == REG_IRQ_ENABLE));
  assign start_write = reg_write && (reg_number == REG_CTRL) && access_wdata_q[0];
  assign node_read_open = access_q && node_access && !access_write_q && !refused;

  // ownership of the node SRAM
  // The START write hands the SRAM to the tile at once, ahead of cfg_busy,
  // which rises on the edge after cfg_start.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      owns_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      owns_q <= start_write | start_q | cfg_busy;
      start_q <= start_write;
    end
  end

  // status
  // A tile event in the same cycle as a write-one-to-clear stays set.
  assign status_set = {cfg_protocol_error, cfg_range_error, cfg_done};
  assign status_clear = (reg_write && (reg_number == REG_STATUS)) ? access_wdata_q[3:1] : 3'b000;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      status_q <= '0;
      irq_q <= 1'b0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
      irq_q <= |(status_q & irq_enable_q);
    end
  end

  // group header and interrupt enables
  mrt_clock_gate u_header_gate (
    .clk(core_clk),
    .enable(header_write | !core_reset_n),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (!core_reset_n) begin
      width_m1_q <= '0;
      height_m1_q <= '0;
      channel_q <= '0;
      stream_q <= '0;
      p1_q <= '0;
      p2_q <= '0;
      p3a_q <= '0;
      p3b_q <= '0;
      p3c_q <= '0;
      p3d_q <= '0;
      p3e_q <= '0;
      w0_q <= '0;
      w1_q <= '0;
      w2_q <= '0;
      w3_q <= '0;
      irq_enable_q <= '0;
    end else begin
      case (reg_number)
        REG_SIZE: begin
          width_m1_q <= access_wdata_q[7:0];
          height_m1_q <= access_wdata_q[23:16];
        end
        REG_CHANNEL: begin
          channel_q <= access_wdata_q[15:0];
        end
        REG_STREAM: begin
          stream_q <= access_wdata_q[19:0];
        end
        REG_WP0: begin
          p1_q <= access_wdata_q[4:0];
          p2_q <= access_wdata_q[12:8];
          p3a_q <= access_wdata_q[20:16];
          p3b_q <= access_wdata_q[28:24];
        end
        REG_WP1: begin
          p3c_q <= access_wdata_q[4:0];
          p3d_q <= access_wdata_q[12:8];
          p3e_q <= access_wdata_q[20:16];
        end
        REG_WP2: begin
          w0_q <= access_wdata_q[3:0];
          w1_q <= access_wdata_q[7:4];
          w2_q <= access_wdata_q[11:8];
          w3_q <= access_wdata_q[15:12];
        end
        REG_IRQ_ENABLE: begin
          irq_enable_q <= access_wdata_q[3:1];
        end
        default: begin
        end
      endcase
    end
  end

  assign cfg_start = start_q;
  assign cfg_width_m1 = width_m1_q;
  assign cfg_height_m1 = height_m1_q;
  assign cfg_channel = channel_q;
  assign cfg_stream = stream_q;
  assign cfg_wp = {w3_q, w2_q, w1_q, w0_q, p3e_q, p3d_q, p3c_q, p3b_q, p3a_q, p2_q, p1_q};
  assign irq = irq_q;

  // register read
  always_comb begin
    reg_rdata = '0;
    case (reg_number)
      REG_STATUS: begin
        reg_rdata[3:0] = {status_q, owns_q};
      end
      REG_SIZE: begin
        reg_rdata[7:0] = width_m1_q;
        reg_rdata[23:16] = height_m1_q;
      end
      REG_CHANNEL: begin
        reg_rdata[15:0] = channel_q;
      end
      REG_STREAM: begin
        reg_rdata[19:0] = stream_q;
      end
      REG_WP0: begin
        reg_rdata[4:0] = p1_q;
        reg_rdata[12:8] = p2_q;
        reg_rdata[20:16] = p3a_q;
        reg_rdata[28:24] = p3b_q;
      end
      REG_WP1: begin
        reg_rdata[4:0] = p3c_q;
        reg_rdata[12:8] = p3d_q;
        reg_rdata[20:16] = p3e_q;
      end
      REG_WP2: begin
        reg_rdata[15:0] = {w3_q, w2_q, w1_q, w0_q};
      end
      REG_IRQ_ENABLE: begin
        reg_rdata[3:1] = irq_enable_q;
      end
      default: begin
      end
    endcase
  end

  // response
  // A node read answers one edge later than the rest, from the SRAM output.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      read_wait_q <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      read_wait_q <= node_read_open;
      rsp_valid_q <= (access_q && !node_read_open) || read_wait_q;
    end
  end

  assign rsp_load = access_q | read_wait_q;

  mrt_clock_gate u_rsp_gate (
    .clk(core_clk),
    .enable(rsp_load | !core_reset_n),
    .test_enable(scan_en),
    .gated_clk(rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_error_q <= access_q && refused;
    rsp_rdata_q <= read_wait_q ? node_rdata : reg_rdata;
  end

  assign bus_rsp_valid = rsp_valid_q;
  assign bus_rsp_error = rsp_error_q;
  assign bus_rsp_rdata = rsp_rdata_q;

  // feeders
  mrt_node_feeder u_node_feeder (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .tile_owns(owns_q),
    .node_read(node_read),
    .node_addr(node_addr),
    .node_data(node_data),
    .cfg_access(access_q && node_access && !refused),
    .cfg_write(access_write_q),
    .cfg_high(access_offset_q[2]),
    .cfg_index(access_offset_q[10:3]),
    .cfg_wdata(access_wdata_q),
    .cfg_rdata(node_rdata),
    .sram_enable(node_sram_enable),
    .sram_write(node_sram_write),
    .sram_addr(node_sram_addr),
    .sram_wdata(node_sram_wdata),
    .sram_rdata(node_sram_rdata)
  );

  mrt_row_feeder u_row_feeder (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .group_start(start_q),
    .width_m1(width_m1_q),
    .row_credit(row_credit),
    .row_out_valid(row_out_valid),
    .row_out_data(row_out_data),
    .row_in_valid(row_in_valid),
    .row_in_data(row_in_data),
    .sram_enable(row_sram_enable),
    .sram_write(row_sram_write),
    .sram_addr(row_sram_addr),
    .sram_wdata(row_sram_wdata),
    .sram_rdata(row_sram_rdata)
  );

  // SRAMs
  mrt_sram_row u_row_sram (
    .clk(core_clk),
    .enable(row_sram_enable),
    .write(row_sram_write),
    .addr(row_sram_addr),
    .write_data(row_sram_wdata),
    .read_data(row_sram_rdata)
  );

  mrt_sram_node u_node_sram (
    .clk(core_clk),
    .enable(node_sram_enable),
    .write(node_sram_write),
    .addr(node_sram_addr),
    .write_data(node_sram_wdata),
    .read_data(node_sram_rdata)
  );

endmodule
