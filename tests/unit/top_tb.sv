// Smoke test of mrt_top with the real tile or a stand-in
`timescale 1ps / 100fs

module top_tb;
  import mrt_pkg::*;

  localparam real CORE_HALF = 555.5;
  localparam real FAB_HALF = 1250.0;
  localparam int TIMEOUT_CYCLES = 400;

  // register offsets within a tile
  localparam logic [15:0] CTRL = 16'h1000;
  localparam logic [15:0] STATUS = 16'h1004;
  localparam logic [15:0] SIZE = 16'h1008;
  localparam logic [15:0] CHANNEL = 16'h100C;
  localparam logic [15:0] STREAM = 16'h1010;
  localparam logic [15:0] WP0 = 16'h1014;
  localparam logic [15:0] WP1 = 16'h1018;
  localparam logic [15:0] WP2 = 16'h101C;
  localparam logic [15:0] IRQ_ENABLE = 16'h1020;

  logic                   core_clk = 1'b0;
  logic                   fab_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   fab_rst_n = 1'b0;
  logic [7:0]             ctx_valid;
  logic [7:0]             ctx_ready;
  logic [63:0]            ctx_data;
  logic [7:0]             res_valid;
  logic [7:0]             res_ready;
  logic [255:0]           res_data;
  logic [7:0]             smp_valid;
  logic [7:0]             smp_ready;
  logic [127:0]           smp_data;
  logic                   ahb_hsel = 1'b0;
  logic [15:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = 2'b00;
  logic                   ahb_hwrite = 1'b0;
  logic [2:0]             ahb_hsize = 3'd2;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hreadyout;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hresp;
  logic                   ahb_irq;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  int passed = 0;
  int failed = 0;

  // clocks, fab_clk offset so that the domains drift
  // The clocks stop at the end so that the run ends without $finish and
  // the summary stays the last line.
  bit running = 1'b1;

  initial begin
    while (running) begin
      #(CORE_HALF);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(317);
    while (running) begin
      #(FAB_HALF);
      fab_clk = ~fab_clk;
    end
  end

  mrt_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .ctx_valid(ctx_valid),
    .ctx_ready(ctx_ready),
    .ctx_data(ctx_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, name);
    end
  endtask

  // node memory model, by tile, with the half-write rules
  logic [63:0] node_model [8][256];
  logic [31:0] hold_model [8];

  // decoder model: residual on the second edge after each context handshake
  logic [7:0] pause = '0;
  logic [1:0] reply_step [8];
  int         residual_count [8];
  int         sample_count [8];
  logic [31:0] root_mult [8];
  logic [31:0] root_offset [8];
  logic [15:0] expected_samples [8][$];
  int         sample_errors [8];

  function automatic logic [15:0] expected_sample(input logic [31:0] residual, input int lane);
    longint value;
    if (residual[0]) begin
      value = -((longint'(residual) + 1) >>> 1);
    end else begin
      value = longint'(residual) >>> 1;
    end
    value = value * longint'(root_mult[lane]) + longint'($signed(root_offset[lane]));
    return value[15:0];
  endfunction

  for (genvar lane = 0; lane < 8; lane++) begin : g_decoder
    initial begin
      reply_step[lane] = 2'd0;
      residual_count[lane] = 0;
      sample_count[lane] = 0;
      sample_errors[lane] = 0;
      root_mult[lane] = 32'd1;
      root_offset[lane] = 32'd0;
    end

    always @(posedge core_clk) begin
      ctx_ready[lane] <= !pause[lane];
      smp_ready[lane] <= 1'b1;

      if (reply_step[lane] == 2'd1) begin
        res_valid[lane] <= 1'b1;
        res_data[32*lane +: 32] <= 32'(lane * 1000 + residual_count[lane] * 7 + 3);
        reply_step[lane] <= 2'd2;
      end

      if (res_valid[lane] && res_ready[lane]) begin
        expected_samples[lane].push_back(expected_sample(res_data[32*lane +: 32], lane));
        residual_count[lane]++;
        res_valid[lane] <= 1'b0;
        reply_step[lane] <= 2'd0;
      end

      if (ctx_valid[lane] && ctx_ready[lane]) begin
        reply_step[lane] <= 2'd1;
      end

      if (smp_valid[lane] && smp_ready[lane]) begin
        sample_count[lane]++;
        if (expected_samples[lane].size() == 0 || expected_samples[lane].pop_front() != smp_data[16*lane +: 16]) begin
          sample_errors[lane]++;
        end
      end
    end
  end

  initial begin
    ctx_ready = '0;
    res_valid = '0;
    res_data = '0;
    smp_ready = '0;
  end

  // node and row path monitors
  int node_reads [8];
  int node_errors [8];
  int row_writes [8];
  int row_reads [8];
  int row_errors [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_monitor
    logic [127:0] written [$];
    logic         node_pending = 1'b0;
    logic [7:0]   node_index;

    initial begin
      node_reads[lane] = 0;
      node_errors[lane] = 0;
      row_writes[lane] = 0;
      row_reads[lane] = 0;
      row_errors[lane] = 0;
    end

    always @(posedge core_clk) begin
      if (node_pending && dut.core_reset_n) begin
        node_reads[lane]++;
        if (dut.g_lane[lane].node_data !== node_model[lane][node_index]) begin
          node_errors[lane]++;
        end
      end
      node_pending <= dut.g_lane[lane].node_read;
      node_index <= dut.g_lane[lane].node_addr;

      if (dut.g_lane[lane].row_out_valid && dut.core_reset_n) begin
        written.push_back(dut.g_lane[lane].row_out_data);
        row_writes[lane]++;
      end
      if (dut.g_lane[lane].row_in_valid && dut.core_reset_n) begin
        row_reads[lane]++;
        if (written.size() == 0 || written.pop_front() !== dut.g_lane[lane].row_in_data) begin
          row_errors[lane]++;
        end
      end
    end
  end

  // core-side length of an access, from the request edge to the acknowledge
  int core_count = 0;
  int last_core_cycles = 0;
  logic ack_seen = 1'b0;

  always @(posedge core_clk) begin
    if (dut.u_cfg_bridge.bus_req_valid) begin
      core_count <= 1;
    end else begin
      core_count <= core_count + 1;
    end
    ack_seen <= dut.u_cfg_bridge.core_ack;
    if (dut.u_cfg_bridge.core_ack && !ack_seen) begin
      last_core_cycles <= core_count;
    end
  end

  // AHB master
  // Every task starts and ends at a falling edge of fab_clk. last_cycles is
  // the count of fab_clk edges from the address phase to the last edge of
  // the data phase.
  int last_cycles;

  task automatic ahb_access(input bit write, input logic [15:0] addr, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    bit first_error_cycle;
    int cycles;
    check(ahb_hreadyout, "HREADYOUT high when idle");
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (!ahb_hreadyout) begin
      @(negedge fab_clk);
    end
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'hDEAD_BEEF;
    cycles = 1;
    first_error_cycle = 1'b0;
    while (!ahb_hreadyout && cycles < TIMEOUT_CYCLES) begin
      first_error_cycle = ahb_hresp;
      @(negedge fab_clk);
      cycles++;
    end
    check(ahb_hreadyout, $sformatf("AHB access to %h completes", addr));
    error = ahb_hresp;
    rdata = ahb_hrdata;
    if (error) begin
      check(first_error_cycle, $sformatf("ERROR to %h takes two cycles", addr));
    end
    last_cycles = cycles;
    @(negedge fab_clk);
  endtask

  task automatic write_word(input int tile, input logic [15:0] offset, input logic [31:0] data, input bit expect_error);
    logic [31:0] rdata;
    bit error;
    ahb_access(1'b1, {tile[2:0], offset[12:0]}, 3'd2, data, rdata, error);
    check(error == expect_error, $sformatf("write tile %0d offset %h response %0d", tile, offset, error));
    if (!error && !offset[12]) begin
      if (!offset[2]) begin
        hold_model[tile] = data;
      end else begin
        node_model[tile][offset[10:3]] = {data, hold_model[tile]};
      end
    end
  endtask

  task automatic read_word(input int tile, input logic [15:0] offset, input logic [31:0] expected, input bit expect_error);
    logic [31:0] rdata;
    bit error;
    ahb_access(1'b0, {tile[2:0], offset[12:0]}, 3'd2, 32'h0, rdata, error);
    check(error == expect_error, $sformatf("read tile %0d offset %h response %0d", tile, offset, error));
    if (!expect_error) begin
      check(rdata === expected, $sformatf("read tile %0d offset %h got %h expected %h", tile, offset, rdata, expected));
    end
  endtask

  task automatic write_node(input int tile, input int index, input logic [63:0] word);
    write_word(tile, 16'(8 * index), word[31:0], 1'b0);
    write_word(tile, 16'(8 * index + 4), word[63:32], 1'b0);
  endtask

  task automatic read_node(input int tile, input int index);
    read_word(tile, 16'(8 * index), node_model[tile][index][31:0], 1'b0);
    read_word(tile, 16'(8 * index + 4), node_model[tile][index][63:32], 1'b0);
  endtask

  task automatic read_status(input int tile, output logic [31:0] status);
    bit error;
    ahb_access(1'b0, {tile[2:0], STATUS[12:0]}, 3'd2, 32'h0, status, error);
    check(!error, "STATUS read served");
  endtask

  // lane outputs and AHB outputs while in reset
  always @(posedge core_clk) begin
    if (!dut.core_rst_n_sync) begin
      check(ctx_valid == '0 && res_ready == '0 && smp_valid == '0, "lane ports closed in core reset");
    end
  end

  int fab_reset_edges = 0;
  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_reset_edges++;
      if (fab_reset_edges > 1) begin
        check(ahb_hreadyout && !ahb_hresp, "HREADYOUT high and OKAY in fabric reset");
      end
    end else begin
      fab_reset_edges = 0;
    end
  end

  // a leaf at the root: predictor 0, context 0x2A, multiplier 3, offset 5
  localparam logic [63:0] ROOT_LEAF = {1'b1, 3'b000, 4'd0, 8'h2A, 16'd2, 32'd5};

  task automatic start_group(input int tile, input int width, input int height);
    write_node(tile, 0, ROOT_LEAF);
    for (int index = 1; index <= 4; index++) begin
      write_node(tile, index, {32'(tile * 16 + index), 32'hC0DE_0000 + 32'(index)});
    end
    root_mult[tile] = 32'd3;
    root_offset[tile] = 32'd5;
    write_word(tile, SIZE, {8'd0, 8'(height - 1), 8'd0, 8'(width - 1)}, 1'b0);
    row_writes[tile] = 0;
    row_reads[tile] = 0;
    sample_count[tile] = 0;
    write_word(tile, CTRL, 32'h1, 1'b0);
  endtask

  task automatic wait_done(input int tile);
    logic [31:0] status;
    int polls;
    polls = 0;
    status = 32'h1;
    while (!status[1] && polls < 200) begin
      read_status(tile, status);
      polls++;
    end
    check(status[1] && !status[0], $sformatf("tile %0d group done", tile));
  endtask

  task automatic check_group(input int tile, input int width, input int height);
    check(sample_count[tile] == width * height, $sformatf("tile %0d sample count %0d", tile, sample_count[tile]));
    check(sample_errors[tile] == 0, $sformatf("tile %0d samples match", tile));
    check(row_writes[tile] == (height - 1) * width, $sformatf("tile %0d row words written %0d", tile, row_writes[tile]));
    check(row_reads[tile] == (height - 1) * width, $sformatf("tile %0d row words read %0d", tile, row_reads[tile]));
    check(row_errors[tile] == 0, $sformatf("tile %0d row words in order", tile));
    check(node_errors[tile] == 0, $sformatf("tile %0d node reads match", tile));
  endtask

  // fabric reset in the middle of a write, after the given number of wait cycles
  task automatic fabric_reset_during_write(input int delay, input bit early);
    logic [31:0] rdata;
    bit error;
    logic [31:0] previous;
    ahb_access(1'b0, {3'd7, SIZE[12:0]}, 3'd2, 32'h0, previous, error);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = {3'd7, SIZE[12:0]};
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'(delay + 1) | 32'h0009_0000;
    repeat (delay) @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (3) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    if (!early) begin
      @(negedge fab_clk);
    end
    ahb_access(1'b1, {3'd6, SIZE[12:0]}, 3'd2, 32'(delay) | 32'h0003_0000, rdata, error);
    check(!error, $sformatf("first write after fabric reset (delay %0d) served", delay));
    check(last_cycles > 32, "first access after fabric reset waits out the startup count");
    ahb_access(1'b0, {3'd7, SIZE[12:0]}, 3'd2, 32'h0, rdata, error);
    check(!error && (rdata == previous || rdata == ((32'(delay + 1) | 32'h0009_0000) & 32'h00FF_00FF)),
          $sformatf("abandoned write (delay %0d) done once or not at all, got %h", delay, rdata));
    read_word(6, SIZE, (32'(delay) | 32'h0003_0000) & 32'h00FF_00FF, 1'b0);
  endtask

  int cycles_tile0_write;
  int cycles_tile0_read;
  int cycles_tile0_node_read;
  int cycles_tile7_read;
  int cycles_busy_error;
  int cycles_local_error;
  int core_tile0_read;
  int core_tile7_read;
  int core_tile7_node_read;

  initial begin
    logic [31:0] rdata;
    logic [31:0] status;
    bit error;
    int edges;

    for (int tile = 0; tile < 8; tile++) begin
      hold_model[tile] = '0;
      for (int index = 0; index < 256; index++) begin
        node_model[tile][index] = 'x;
      end
    end

    // both resets
    repeat (12) @(negedge fab_clk);
    check(scan_out[SCAN_CHAINS-1:8*TILE_SCAN_CHAINS] == '0, "top chains tied low");
    @(posedge core_clk);
    #(300);
    core_rst_n = 1'b1;
    edges = 0;
    while (!dut.core_reset_n && edges < 10) begin
      @(posedge core_clk);
      #(1);
      edges++;
    end
    check(edges == 4, $sformatf("core domain leaves reset on edge %0d after release", edges));
    @(negedge fab_clk);
    fab_rst_n = 1'b1;

    // first access right after fabric reset, to tile 0
    write_word(0, CHANNEL, 32'h0000_1234, 1'b0);
    read_word(0, CHANNEL, 32'h0000_1234, 1'b0);

    // registers of tile 0 and tile 7
    $display("%0t: %s", $time, "registers of tile 0 and tile 7");
    for (int tile = 0; tile < 8; tile += 7) begin
      write_word(tile, SIZE, 32'hFFFF_FFFF, 1'b0);
      read_word(tile, SIZE, 32'h00FF_00FF, 1'b0);
      write_word(tile, CHANNEL, 32'hFFFF_FFFF, 1'b0);
      read_word(tile, CHANNEL, 32'h0000_FFFF, 1'b0);
      write_word(tile, STREAM, 32'hFFFF_FFFF, 1'b0);
      read_word(tile, STREAM, 32'h000F_FFFF, 1'b0);
      write_word(tile, WP0, 32'hFFFF_FFFF, 1'b0);
      read_word(tile, WP0, 32'h1F1F_1F1F, 1'b0);
      write_word(tile, WP1, 32'hFFFF_FFFF, 1'b0);
      read_word(tile, WP1, 32'h001F_1F1F, 1'b0);
      write_word(tile, WP2, 32'hFFFF_FFFF, 1'b0);
      read_word(tile, WP2, 32'h0000_FFFF, 1'b0);
      write_word(tile, IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0);
      read_word(tile, IRQ_ENABLE, 32'h0000_000E, 1'b0);
      read_word(tile, CTRL, 32'h0, 1'b0);
      read_word(tile, STATUS, 32'h0, 1'b0);
      write_word(tile, IRQ_ENABLE, 32'h0, 1'b0);
    end

    // header packing towards the tile
    write_word(4, WP0, 32'h150A_1307, 1'b0);
    write_word(4, WP1, 32'h0011_0C02, 1'b0);
    write_word(4, WP2, 32'h0000_9A5C, 1'b0);
    write_word(4, SIZE, 32'h0012_0034, 1'b0);
    write_word(4, STREAM, 32'h000A_BCDE, 1'b0);
    check(dut.g_lane[4].cfg_wp == {4'h9, 4'hA, 4'h5, 4'hC, 5'h11, 5'h0C, 5'h02, 5'h15, 5'h0A, 5'h13, 5'h07}, "cfg_wp packing");
    check(dut.g_lane[4].cfg_width_m1 == 8'h34 && dut.g_lane[4].cfg_height_m1 == 8'h12, "cfg size");
    check(dut.g_lane[4].cfg_stream == 20'hABCDE, "cfg stream");

    // response times, in fab_clk cycles
    write_word(0, SIZE, 32'h0001_0002, 1'b0);
    cycles_tile0_write = last_cycles;
    read_word(0, SIZE, 32'h0001_0002, 1'b0);
    cycles_tile0_read = last_cycles;
    core_tile0_read = last_core_cycles;
    write_word(7, SIZE, 32'h0001_0002, 1'b0);
    read_word(7, SIZE, 32'h0001_0002, 1'b0);
    cycles_tile7_read = last_cycles;
    core_tile7_read = last_core_cycles;
    write_node(7, 20, 64'h7070_0020_0707_0020);
    read_word(7, 16'(8 * 20 + 4), 32'h7070_0020, 1'b0);
    core_tile7_node_read = last_core_cycles;
    check(core_tile0_read == 5 && core_tile7_read == 11 && core_tile7_node_read == 12,
          $sformatf("core-side cycles %0d, %0d, %0d", core_tile0_read, core_tile7_read, core_tile7_node_read));

    // half writes of node words
    $display("%0t: %s", $time, "half writes of node words");
    write_node(3, 5, 64'hAAAA_0005_BBBB_0005);
    read_node(3, 5);
    cycles_tile0_node_read = last_cycles;
    write_word(3, 16'(8 * 6 + 4), 32'hCCCC_0006, 1'b0);
    check(node_model[3][6] == 64'hCCCC_0006_BBBB_0005, "lone NODE_HI takes the held low half");
    read_node(3, 6);
    write_node(3, 7, 64'h7777_0007_7777_0070);
    write_word(3, 16'(8 * 7), 32'hDDDD_0007, 1'b0);
    read_node(3, 7);
    write_word(3, 16'(8 * 8 + 4), 32'h8888_0008, 1'b0);
    write_word(3, 16'(8 * 8), 32'h8888_0080, 1'b0);
    read_node(3, 8);
    check(node_model[3][8] == 64'h8888_0008_DDDD_0007, "NODE_HI then NODE_LO keeps the earlier low half");
    write_node(3, 9, 64'h9999_0009_9999_0090);
    write_word(3, 16'(8 * 9), 32'h1111_0009, 1'b0);
    write_word(3, 16'(8 * 10 + 4), 32'h1010_0010, 1'b0);
    read_node(3, 9);
    read_node(3, 10);
    check(node_model[3][10] == 64'h1010_0010_1111_0009, "NODE_LO[n] then NODE_HI[m]");
    write_node(3, 255, 64'hFFFF_00FF_EEEE_00FF);
    read_node(3, 255);

    // illegal accesses
    $display("%0t: %s", $time, "illegal accesses");
    ahb_access(1'b1, {3'd0, SIZE[12:0]}, 3'd0, 32'h0, rdata, error);
    check(error, "byte write ends with ERROR");
    cycles_local_error = last_cycles;
    ahb_access(1'b0, {3'd1, SIZE[12:0]}, 3'd1, 32'h0, rdata, error);
    check(error, "halfword read ends with ERROR");
    ahb_access(1'b0, {3'd1, 13'h1002}, 3'd2, 32'h0, rdata, error);
    check(error, "unaligned read ends with ERROR");
    ahb_access(1'b1, {3'd2, 13'h0800}, 3'd2, 32'h0, rdata, error);
    check(error, "write above the nodes ends with ERROR");
    ahb_access(1'b0, {3'd5, 13'h1024}, 3'd2, 32'h0, rdata, error);
    check(error, "read above IRQ_ENABLE ends with ERROR");
    ahb_access(1'b0, {3'd7, 13'h1FFC}, 3'd2, 32'h0, rdata, error);
    check(error, "read at the end of the tile ends with ERROR");
    read_word(0, SIZE, 32'h0001_0002, 1'b0);

    // groups on tile 0 (5 x 3) and tile 5 (1 x 4), tile 0 held busy first
    $display("%0t: %s", $time, "groups on tile 0 (5 x 3) and tile 5 (1 x 4), tile 0 held busy first");
    pause[0] = 1'b1;
    start_group(0, 5, 3);
    start_group(5, 1, 4);
    write_word(0, IRQ_ENABLE, 32'h2, 1'b0);
    read_word(0, STATUS, 32'h1, 1'b0);
    read_word(0, 16'h0000, 32'h0, 1'b1);
    cycles_busy_error = last_cycles;
    read_word(0, 16'h0004, 32'h0, 1'b1);
    write_word(0, 16'h0008, 32'h1234, 1'b1);
    write_word(0, 16'h000C, 32'h1234, 1'b1);
    write_word(0, SIZE, 32'h0, 1'b1);
    write_word(0, CHANNEL, 32'h0, 1'b1);
    write_word(0, STREAM, 32'h0, 1'b1);
    write_word(0, WP0, 32'h0, 1'b1);
    write_word(0, WP1, 32'h0, 1'b1);
    write_word(0, WP2, 32'h0, 1'b1);
    write_word(0, CTRL, 32'h1, 1'b1);
    write_word(0, CTRL, 32'h0, 1'b0);
    write_word(0, STATUS, 32'hE, 1'b0);
    read_word(0, SIZE, 32'h0002_0004, 1'b0);
    read_word(0, CHANNEL, 32'h0000_FFFF, 1'b0);
    check(ahb_irq == 1'b0, "no interrupt while busy");
    pause[0] = 1'b0;
    wait_done(0);
    wait_done(5);
    check_group(0, 5, 3);
    check_group(5, 1, 4);
    repeat (8) @(negedge fab_clk);
    check(ahb_irq == 1'b1, "DONE raises the interrupt when enabled");
    read_node(0, 2);
    write_word(0, STATUS, 32'h2, 1'b0);
    read_word(0, STATUS, 32'h0, 1'b0);
    repeat (8) @(negedge fab_clk);
    check(ahb_irq == 1'b0, "clearing DONE drops the interrupt");

    // fabric reset while a write is pending, at several phases of the handshake
    $display("%0t: %s", $time, "fabric reset while a write is pending, at several phases of the handshake");
    start_group(1, 6, 3);
    for (int delay = 0; delay < 12; delay += 2) begin
      fabric_reset_during_write(delay, delay == 4);
    end
    wait_done(1);
    check_group(1, 6, 3);

    // core reset in mid-traffic, with a context outstanding on lane 2
    $display("%0t: %s", $time, "core reset in mid-traffic, with a context outstanding on lane 2");
    begin
      logic [31:0] pending_rdata;
      bit pending_error;
      bit pending_done;
      bit access_started;
      start_group(2, 8, 4);
      pending_done = 1'b0;
      access_started = 1'b0;
      fork
        begin
          wait (access_started);
          ahb_access(1'b0, {3'd7, SIZE[12:0]}, 3'd2, 32'h0, pending_rdata, pending_error);
          pending_done = 1'b1;
        end
        begin
          // Hold a context on lane 2, start the access, then let the
          // context through and reset before its residual arrives.
          wait (residual_count[2] >= 6);
          pause[2] = 1'b1;
          do begin
            @(posedge core_clk);
          end while (!(ctx_valid[2] && !ctx_ready[2]));
          @(negedge fab_clk);
          access_started = 1'b1;
          repeat (3) @(negedge fab_clk);
          pause[2] = 1'b0;
          do begin
            @(posedge core_clk);
          end while (!(ctx_valid[2] && ctx_ready[2]));
          #(CORE_HALF * 2 - 100);
          core_rst_n = 1'b0;
          #(50);
          check(ctx_valid == '0 && res_ready == '0 && smp_valid == '0, "lane ports close as core reset asserts");
          check(!pending_done, "access still pending when core reset asserts");
        end
      join
      check(pending_error, "access pending at core reset ends with ERROR");
      read_word(1, SIZE, 32'h0, 1'b1);
      repeat (3) @(posedge core_clk);
      #(200);
      core_rst_n = 1'b1;
      @(negedge fab_clk);
      while (dut.u_ahb_slave.core_in_reset) begin
        @(negedge fab_clk);
      end
      read_word(2, SIZE, 32'h0, 1'b0);
      read_word(2, STATUS, 32'h8, 1'b0);
      write_word(2, STATUS, 32'h8, 1'b0);
      hold_model[2] = 32'h0;
      write_word(2, 16'(8 * 11 + 4), 32'h4B4B_0011, 1'b0);
      read_node(2, 11);
      check(node_model[2][11][31:0] == 32'h0, "holding register reset by core reset");
      ahb_access(1'b0, {3'd7, SIZE[12:0]}, 3'd2, 32'h0, rdata, error);
      check(!error && rdata == 32'h0, "tile 7 registers reset by core reset");
    end

    // short core resets, less than one fab_clk period, during an access
    $display("%0t: %s", $time, "short core resets during an access");
    for (int step = 0; step < 40; step++) begin
      bit short_error;
      logic [31:0] short_rdata;
      fork
        ahb_access(1'b0, {3'd7, STATUS[12:0]}, 3'd2, 32'h0, short_rdata, short_error);
        begin
          repeat (3) @(posedge core_clk);
          #(100 + 137 * step);
          core_rst_n = 1'b0;
          #(400);
          core_rst_n = 1'b1;
        end
      join
      check(short_error, $sformatf("short core reset %0d ends the pending access with ERROR", step));
      repeat (4) @(negedge fab_clk);
      read_word(7, STATUS, 32'h0, 1'b0);
    end

    // a second group on tile 0 after both resets
    $display("%0t: %s", $time, "a second group on tile 0 after both resets");
    start_group(0, 4, 2);
    wait_done(0);
    check_group(0, 4, 2);

    $display("response times in fab_clk cycles: tile 0 write %0d, tile 0 read %0d, node read %0d, tile 7 read %0d, busy ERROR %0d, size ERROR %0d",
             cycles_tile0_write, cycles_tile0_read, cycles_tile0_node_read, cycles_tile7_read, cycles_busy_error, cycles_local_error);
    $display("core side in core_clk cycles: tile 0 read %0d, tile 7 read %0d, tile 7 node read %0d",
             core_tile0_read, core_tile7_read, core_tile7_node_read);
    finish_run();
  end

  task automatic finish_run();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    running = 1'b0;
  endtask

  // overall time limit
  initial begin
    int waited;
    waited = 0;
    while (running && waited < 400) begin
      #(1_000_000);
      waited++;
    end
    if (running) begin
      check(1'b0, "time limit");
      finish_run();
    end
  end

endmodule
