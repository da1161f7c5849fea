// Self-checking top-level testbench of mrt_top

module mrt_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int CASE_WORDS = 4096;
  localparam int MAX_NODES = 256;
  localparam int AHB_SLOTS = 1024;
  localparam int MAX_ERRORS = 20;
  localparam int INTERVAL_LIMIT = 28;
  localparam int STALL_CYCLES = 4000;
  localparam int ORPHAN_CYCLES = 60;
  localparam int AHB_WAIT_LIMIT = 400;
  localparam logic [31:0] CASE_MAGIC = 32'h4D52_5431;

  // Inputs change this long after the clock edge, so that no flop behind a
  // clock gate can see them on the edge itself.
  localparam real DRIVE_NS = 0.1;
  localparam real FAB_HALF_NS = 1.25;
  localparam real FAB_PHASE_NS = 0.317;

  // tile register offsets
  localparam logic [12:0] REG_CTRL = 13'h1000;
  localparam logic [12:0] REG_STATUS = 13'h1004;
  localparam logic [12:0] REG_SIZE = 13'h1008;
  localparam logic [12:0] REG_CHANNEL = 13'h100C;
  localparam logic [12:0] REG_STREAM = 13'h1010;
  localparam logic [12:0] REG_WP0 = 13'h1014;
  localparam logic [12:0] REG_WP1 = 13'h1018;
  localparam logic [12:0] REG_WP2 = 13'h101C;
  localparam logic [12:0] REG_IRQ_ENABLE = 13'h1020;

  // STATUS bits
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] RANGE_ERROR = 32'h4;
  localparam logic [31:0] PROTOCOL_ERROR = 32'h8;
  localparam logic [31:0] CLEAR_ALL = 32'hE;

  typedef enum int {OKAY, ERROR, ABANDONED, UNSELECTED} outcome_t;
  typedef enum int {EXPECT_ANY, EXPECT_OKAY, EXPECT_ERROR} expect_t;

  // ports
  logic                               core_clk = 1'b0;
  logic                               core_rst_n = 1'b1;
  logic                               fab_clk = 1'b0;
  logic                               fab_rst_n = 1'b0;
  logic [LANES-1:0]                   ctx_valid;
  logic [LANES-1:0]                   ctx_ready = '1;
  logic [8*LANES-1:0]                 ctx_data;
  logic [LANES-1:0]                   res_valid = '0;
  logic [LANES-1:0]                   res_ready;
  logic [32*LANES-1:0]                res_data = '0;
  logic [LANES-1:0]                   smp_valid;
  logic [LANES-1:0]                   smp_ready = '1;
  logic [16*LANES-1:0]                smp_data;
  logic                               ahb_hsel = 1'b0;
  logic [15:0]                        ahb_haddr = '0;
  logic [1:0]                         ahb_htrans = 2'b00;
  logic                               ahb_hwrite = 1'b0;
  logic [2:0]                         ahb_hsize = 3'd2;
  logic [31:0]                        ahb_hwdata = '0;
  logic                               ahb_hready;
  logic                               ahb_hreadyout;
  logic [31:0]                        ahb_hrdata;
  logic                               ahb_hresp;
  logic                               ahb_irq;
  logic                               scan_en = 1'b0;
  logic                               scan_mode = 1'b0;
  logic [mrt_pkg::SCAN_CHAINS-1:0]    scan_in = '0;
  logic [mrt_pkg::SCAN_CHAINS-1:0]    scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------

  string test_name = "workload";
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endfunction

  function automatic int unsigned xorshift(int unsigned state);
    int unsigned value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // ---------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------

  real period_ns = 1.111;
  real core_high_ns = 0.556;
  real core_low_ns = 0.555;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    forever begin
      #(core_low_ns);
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(FAB_PHASE_NS);
    forever begin
      fab_clk = 1'b1;
      #(FAB_HALF_NS);
      fab_clk = 1'b0;
      #(FAB_HALF_NS);
    end
  end

  // ---------------------------------------------------------------------
  // Group cases
  // ---------------------------------------------------------------------

  logic [31:0] case_buffer [CASE_WORDS];
  logic [31:0] lane_words [LANES][CASE_WORDS];
  logic [63:0] lane_nodes [LANES][MAX_NODES];
  string       lane_case [LANES];
  int          lane_node_count [LANES] = '{default: 0};
  int          lane_base [LANES] = '{default: 0};
  int          lane_width [LANES] = '{default: 1};
  int          lane_height [LANES] = '{default: 1};
  int          lane_samples [LANES] = '{default: 0};
  int          lane_depth [LANES] = '{default: 0};
  int          lane_first_flag [LANES] = '{default: -1};
  logic [31:0] lane_final [LANES] = '{default: '0};
  logic [31:0] lane_size [LANES] = '{default: '0};
  logic [31:0] lane_channel [LANES] = '{default: '0};
  logic [31:0] lane_stream [LANES] = '{default: '0};
  logic [31:0] lane_wp0 [LANES] = '{default: '0};
  logic [31:0] lane_wp1 [LANES] = '{default: '0};
  logic [31:0] lane_wp2 [LANES] = '{default: '0};
  logic [31:0] lane_irq_enable [LANES] = '{default: DONE};

  function automatic logic [31:0] residual_of(int lane, int index);
    return lane_words[lane][lane_base[lane] + 2 * index];
  endfunction

  function automatic logic [31:0] expected_of(int lane, int index);
    return lane_words[lane][lane_base[lane] + 2 * index + 1];
  endfunction

  function automatic string sample_name(int lane, int index);
    return $sformatf("lane %0d %s sample %0d (x %0d, y %0d)", lane, lane_case[lane], index,
                     index % lane_width[lane], index / lane_width[lane]);
  endfunction

  // depth of the deepest leaf reachable from the root
  function automatic int tree_depth(int lane);
    int depth [MAX_NODES];
    int deepest = 0;
    bit changed = 1'b1;
    for (int node = 0; node < MAX_NODES; node++)
      depth[node] = -1;
    depth[0] = 0;
    for (int pass = 0; pass < MAX_NODES && changed; pass++) begin
      changed = 1'b0;
      for (int node = 0; node < lane_node_count[lane]; node++) begin
        logic [63:0] word = lane_nodes[lane][node];
        int left = int'(word[55:48]);
        if (depth[node] < 0 || word[63])
          continue;
        for (int child = left; child <= left + 1 && child < MAX_NODES; child++) begin
          if (depth[child] < depth[node] + 1) begin
            depth[child] = depth[node] + 1;
            changed = 1'b1;
          end
        end
      end
    end
    for (int node = 0; node < lane_node_count[lane]; node++)
      if (lane_nodes[lane][node][63] && depth[node] > deepest)
        deepest = depth[node];
    return deepest;
  endfunction

  task automatic case_load(int lane, string name);
    string path = {"tests/cases/", name, ".hex"};
    int nodes;
    int samples;
    int width;
    int height;
    bit any_flag;
    for (int index = 0; index < CASE_WORDS; index++)
      case_buffer[index] = '0;
    $readmemh(path, case_buffer);
    if (case_buffer[0] !== CASE_MAGIC)
      fatal($sformatf("%s: no case file or a bad magic word", path));
    for (int index = 0; index < CASE_WORDS; index++)
      lane_words[lane][index] = case_buffer[index];
    lane_case[lane] = name;
    lane_size[lane] = case_buffer[1];
    lane_channel[lane] = case_buffer[2];
    lane_stream[lane] = case_buffer[3];
    lane_wp0[lane] = case_buffer[4];
    lane_wp1[lane] = case_buffer[5];
    lane_wp2[lane] = case_buffer[6];
    nodes = int'(case_buffer[7]);
    if (nodes < 1 || nodes > MAX_NODES)
      fatal($sformatf("%s: node count %0d", path, nodes));
    lane_node_count[lane] = nodes;
    for (int node = 0; node < nodes; node++)
      lane_nodes[lane][node] = {case_buffer[9 + 2 * node], case_buffer[8 + 2 * node]};
    width = int'(case_buffer[1][7:0]) + 1;
    height = int'(case_buffer[1][23:16]) + 1;
    samples = int'(case_buffer[8 + 2 * nodes]);
    if (samples != width * height || 10 + 2 * nodes + 2 * samples > CASE_WORDS)
      fatal($sformatf("%s: %0d samples for a %0d x %0d group", path, samples, width, height));
    lane_width[lane] = width;
    lane_height[lane] = height;
    lane_samples[lane] = samples;
    lane_base[lane] = 9 + 2 * nodes;
    lane_final[lane] = case_buffer[lane_base[lane] + 2 * samples];
    lane_first_flag[lane] = -1;
    any_flag = 1'b0;
    for (int index = samples - 1; index >= 0; index--) begin
      if (expected_of(lane, index)[24]) begin
        lane_first_flag[lane] = index;
        any_flag = 1'b1;
      end
    end
    if (lane_final[lane][3] || lane_final[lane][0] || lane_final[lane][2] != any_flag)
      fatal($sformatf("%s: final STATUS 0x%h disagrees with the sample flags", path, lane_final[lane]));
    lane_depth[lane] = tree_depth(lane);
    lane_irq_enable[lane] = DONE;
  endtask

  // keep only the first rows; they do not depend on the later ones
  task automatic case_rows(int lane, int rows);
    bit any_flag = 1'b0;
    lane_height[lane] = rows;
    lane_samples[lane] = rows * lane_width[lane];
    lane_size[lane][23:16] = 8'(rows - 1);
    for (int index = 0; index < lane_samples[lane]; index++)
      any_flag |= expected_of(lane, index)[24];
    lane_final[lane] = DONE | (any_flag ? RANGE_ERROR : 32'h0);
    if (lane_first_flag[lane] >= lane_samples[lane])
      lane_first_flag[lane] = -1;
  endtask

  // Replace a root leaf by a chain of decisions that every sample takes to
  // the left, with copies of that leaf at the end and on every right branch.
  // Samples and contexts stay as the case gives them.
  task automatic case_chain(int lane, int depth);
    logic [63:0] leaf = lane_nodes[lane][0];
    if (!leaf[63] || depth < 1 || 2 * depth + 2 > MAX_NODES)
      fatal($sformatf("lane %0d: %s cannot be made a chain of depth %0d", lane, lane_case[lane], depth));
    for (int level = 0; level < depth; level++) begin
      logic [3:0] property_number = 4'(level % 6);
      lane_nodes[lane][2 * level] = {1'b0, 3'b000, property_number, 8'(2 * level + 2), 16'h0000, 32'hFFFF_FFFF};
      lane_nodes[lane][2 * level + 1] = leaf;
    end
    lane_nodes[lane][2 * depth] = leaf;
    lane_nodes[lane][2 * depth + 1] = leaf;
    lane_node_count[lane] = 2 * depth + 2;
    lane_case[lane] = $sformatf("%s_chain_%0d", lane_case[lane], depth);
    lane_depth[lane] = tree_depth(lane);
  endtask

  // ---------------------------------------------------------------------
  // Entropy decoders and sample sinks
  // ---------------------------------------------------------------------

  longint      core_cycle = 0;
  int          core_edges_high = 0;
  bit          core_checks_on = 1'b0;

  bit          lane_armed [LANES] = '{default: 1'b0};
  bit          lane_started [LANES] = '{default: 1'b0};
  bit          lane_hold [LANES] = '{default: 1'b0};
  int          ctx_stall_pct [LANES] = '{default: 0};
  int          smp_stall_pct [LANES] = '{default: 0};
  int          smp_long_stall_permille [LANES] = '{default: 0};
  int          reply_extra_max [LANES] = '{default: 0};

  int          ctx_count [LANES] = '{default: 0};
  int          res_count [LANES] = '{default: 0};
  int          smp_count [LANES] = '{default: 0};
  bit          owed [LANES] = '{default: 1'b0};
  int          owed_index [LANES] = '{default: 0};
  longint      reply_edge [LANES] = '{default: 0};
  bit          res_offer [LANES] = '{default: 1'b0};
  logic [31:0] res_offer_data [LANES] = '{default: '0};
  bit          orphan_offer [LANES] = '{default: 1'b0};
  logic [31:0] orphan_data [LANES] = '{default: '0};
  int          orphans_taken [LANES] = '{default: 0};
  bit          ctx_held [LANES] = '{default: 1'b0};
  logic [7:0]  ctx_held_data [LANES] = '{default: '0};
  bit          smp_held [LANES] = '{default: 1'b0};
  logic [15:0] smp_held_data [LANES] = '{default: '0};
  bit          queue_reported [LANES] = '{default: 1'b0};
  int          most_ahead [LANES] = '{default: 0};
  longint      last_progress [LANES] = '{default: 0};
  int          mark_index [LANES] = '{default: 0};
  longint      mark_cycle [LANES] = '{default: 0};
  longint      last_sample_cycle [LANES] = '{default: 0};
  realtime     last_sample_time [LANES] = '{default: 0.0};
  longint      longest_gap [LANES] = '{default: 0};
  int unsigned lane_random [LANES] = '{default: 1};
  int          smp_stall_left [LANES] = '{default: 0};
  int          tail_keep [LANES] = '{default: 0};
  int          open_edge [LANES] = '{default: -1};

  logic [LANES-1:0]     ctx_ready_next = '1;
  logic [LANES-1:0]     res_valid_next = '0;
  logic [32*LANES-1:0]  res_data_next = '0;
  logic [LANES-1:0]     smp_ready_next = '1;

  function automatic int unsigned lane_draw(int lane, int unsigned range);
    lane_random[lane] = xorshift(lane_random[lane]);
    return lane_random[lane] % range;
  endfunction

  function automatic real lane_interval(int lane);
    int intervals = lane_samples[lane] - 1 - mark_index[lane];
    if (intervals < 1)
      return 0.0;
    return real'(last_sample_cycle[lane] - mark_cycle[lane]) / real'(intervals);
  endfunction

  function automatic void lane_edge(int lane);
    logic       c_valid = ctx_valid[lane];
    logic       c_ready = ctx_ready[lane];
    logic [7:0] c_data = ctx_data[8 * lane +: 8];
    logic       r_valid = res_valid[lane];
    logic       r_ready = res_ready[lane];
    logic       s_valid = smp_valid[lane];
    logic       s_ready = smp_ready[lane];
    logic [15:0] s_data = smp_data[16 * lane +: 16];
    bit         in_reset = !core_rst_n;
    bit         closed = in_reset || core_edges_high <= 4;

    // ports closed around a core reset
    if (closed && (c_valid !== 1'b0 || r_ready !== 1'b0 || s_valid !== 1'b0))
      fail($sformatf("lane %0d: ctx_valid %b res_ready %b smp_valid %b while the core domain is in reset",
                     lane, c_valid, r_ready, s_valid));

    // edge after the last core reset's release on which res_ready opened
    if (in_reset)
      open_edge[lane] = -1;
    else if (open_edge[lane] < 0 && r_ready === 1'b1)
      open_edge[lane] = core_edges_high - 1;

    // valid and data hold until the transfer
    if (!in_reset && ctx_held[lane] && (c_valid !== 1'b1 || c_data !== ctx_held_data[lane]))
      fail($sformatf("lane %0d: ctx_valid fell or ctx_data changed (0x%h to 0x%h) before the transfer",
                     lane, ctx_held_data[lane], c_data));
    if (!in_reset && smp_held[lane] && (s_valid !== 1'b1 || s_data !== smp_held_data[lane]))
      fail($sformatf("lane %0d: smp_valid fell or smp_data changed (0x%h to 0x%h) before the transfer",
                     lane, smp_held_data[lane], s_data));
    ctx_held[lane] = c_valid === 1'b1 && c_ready !== 1'b1;
    ctx_held_data[lane] = c_data;
    smp_held[lane] = s_valid === 1'b1 && s_ready !== 1'b1;
    smp_held_data[lane] = s_data;

    // residual
    if (r_valid === 1'b1 && r_ready === 1'b1) begin
      res_offer[lane] = 1'b0;
      last_progress[lane] = core_cycle;
      if (orphan_offer[lane]) begin
        orphan_offer[lane] = 1'b0;
        orphans_taken[lane]++;
      end else begin
        owed[lane] = 1'b0;
        res_count[lane]++;
      end
    end else if (r_valid === 1'b1 && !closed && !orphan_offer[lane]) begin
      fail($sformatf("lane %0d: res_ready low while the tile waits for the residual of sample %0d",
                     lane, owed_index[lane]));
    end

    // context
    if (c_valid === 1'b1 && c_ready === 1'b1) begin
      last_progress[lane] = core_cycle;
      if (!lane_armed[lane]) begin
        fail($sformatf("lane %0d: context 0x%h with no group running", lane, c_data));
      end else if (owed[lane] || orphan_offer[lane]) begin
        fail($sformatf("lane %0d: a second context while the residual of sample %0d is still owed",
                       lane, owed_index[lane]));
      end else if (ctx_count[lane] >= lane_samples[lane]) begin
        fail($sformatf("lane %0d %s: context beyond the last sample", lane, lane_case[lane]));
      end else begin
        logic [7:0] expected = expected_of(lane, ctx_count[lane])[23:16];
        if (c_data !== expected)
          fail($sformatf("%s: context %0d, expected %0d", sample_name(lane, ctx_count[lane]), c_data, expected));
        owed[lane] = 1'b1;
        owed_index[lane] = ctx_count[lane];
        ctx_count[lane]++;
        reply_edge[lane] = core_cycle + 1;
        if (reply_extra_max[lane] > 0)
          reply_edge[lane] += lane_draw(lane, reply_extra_max[lane] + 1);
      end
    end

    // sample
    if (s_valid === 1'b1 && s_ready === 1'b1) begin
      last_progress[lane] = core_cycle;
      if (!lane_armed[lane] || smp_count[lane] >= lane_samples[lane]) begin
        fail($sformatf("lane %0d: sample 0x%h with none expected", lane, s_data));
      end else begin
        int index = smp_count[lane];
        logic [15:0] expected = expected_of(lane, index)[15:0];
        if (s_data !== expected)
          fail($sformatf("%s: got %0d (0x%h), expected %0d (0x%h)", sample_name(lane, index),
                         $signed(s_data), s_data, $signed(expected), expected));
        if (index >= res_count[lane])
          fail($sformatf("%s: sample before its residual", sample_name(lane, index)));
        if (index == mark_index[lane])
          mark_cycle[lane] = core_cycle;
        if (index > mark_index[lane] && core_cycle - last_sample_cycle[lane] > longest_gap[lane])
          longest_gap[lane] = core_cycle - last_sample_cycle[lane];
        last_sample_cycle[lane] = core_cycle;
        last_sample_time[lane] = $realtime;
        smp_count[lane]++;
      end
    end

    // output queue of four, plus the sample in flight
    if (lane_armed[lane] && ctx_count[lane] - smp_count[lane] > most_ahead[lane])
      most_ahead[lane] = ctx_count[lane] - smp_count[lane];
    if (lane_armed[lane] && ctx_count[lane] - smp_count[lane] > 5 && !queue_reported[lane]) begin
      queue_reported[lane] = 1'b1;
      fail($sformatf("lane %0d: %0d contexts issued ahead of the samples taken", lane,
                     ctx_count[lane] - smp_count[lane]));
    end

    // watchdogs
    if (lane_hold[lane] || (tail_keep[lane] > 0 && smp_count[lane] >= lane_samples[lane] - tail_keep[lane]))
      last_progress[lane] = core_cycle;
    if (lane_started[lane] && !lane_hold[lane] && smp_count[lane] < lane_samples[lane]
        && core_cycle - last_progress[lane] > STALL_CYCLES)
      fatal($sformatf("lane %0d %s: no progress for %0d cycles (%0d contexts, %0d residuals, %0d samples of %0d)",
                      lane, lane_case[lane], STALL_CYCLES, ctx_count[lane], res_count[lane], smp_count[lane],
                      lane_samples[lane]));
    if (orphan_offer[lane] && !in_reset && core_edges_high > ORPHAN_CYCLES)
      fatal($sformatf("lane %0d: orphan residual not accepted %0d cycles after the core reset", lane, ORPHAN_CYCLES));

    // next residual offer
    if (!res_offer[lane]) begin
      if (orphan_offer[lane]) begin
        res_offer[lane] = 1'b1;
        res_offer_data[lane] = orphan_data[lane];
      end else if (owed[lane] && !lane_hold[lane] && core_cycle >= reply_edge[lane]) begin
        res_offer[lane] = 1'b1;
        res_offer_data[lane] = residual_of(lane, owed_index[lane]);
      end
    end
    res_valid_next[lane] = res_offer[lane];
    res_data_next[32 * lane +: 32] = res_offer[lane] ? res_offer_data[lane] : xorshift(lane_random[lane] + 32'h9E37_79B9);

    // ready draws
    ctx_ready_next[lane] = ctx_stall_pct[lane] == 0 || lane_draw(lane, 100) >= ctx_stall_pct[lane];
    if (smp_stall_left[lane] > 0) begin
      smp_stall_left[lane]--;
      smp_ready_next[lane] = 1'b0;
    end else if (smp_long_stall_permille[lane] > 0 && lane_draw(lane, 1000) < smp_long_stall_permille[lane]) begin
      smp_stall_left[lane] = 20 + int'(lane_draw(lane, 150));
      smp_ready_next[lane] = 1'b0;
    end else begin
      smp_ready_next[lane] = smp_stall_pct[lane] == 0 || lane_draw(lane, 100) >= smp_stall_pct[lane];
    end

    // the last samples of a group wait in the queue until the test lets them go
    if (tail_keep[lane] > 0 && lane_armed[lane] && smp_count[lane] >= lane_samples[lane] - tail_keep[lane])
      smp_ready_next[lane] = 1'b0;
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n)
      core_edges_high = 0;
    else if (core_edges_high < 1000000)
      core_edges_high++;
    for (int lane = 0; lane < LANES; lane++)
      lane_edge(lane);
  end

  always @(posedge core_clk) begin
    #(DRIVE_NS);
    ctx_ready = ctx_ready_next;
    res_valid = res_valid_next;
    res_data = res_data_next;
    smp_ready = smp_ready_next;
  end

  // Every run of this bench is functional, with scan_en and scan_mode low
  // throughout. The top's constraints leave setup from the scan inputs out
  // of mode func on that ground (see the constraints' scan port section).
  // +force_scan_en raises scan_en once, to show that the check fails.
  initial begin
    if ($test$plusargs("force_scan_en")) begin
      #(1000.0);
      scan_en = 1'b1;
    end
  end

  always @(posedge core_clk or posedge fab_clk) begin
    if (scan_en !== 1'b0 || scan_mode !== 1'b0)
      fatal($sformatf("scan_en %b, scan_mode %b in a functional run", scan_en, scan_mode));
  end

  // known control outputs once out of reset
  always @(posedge core_clk) begin
    if (core_checks_on) begin
      assert (!$isunknown({ctx_valid, res_ready, smp_valid}))
        else $error("lane control outputs unknown: ctx_valid %b res_ready %b smp_valid %b", ctx_valid, res_ready, smp_valid);
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(ctx_valid[lane] && $isunknown(ctx_data[8 * lane +: 8])))
          else $error("lane %0d: ctx_data unknown while valid", lane);
        assert (!(smp_valid[lane] && $isunknown(smp_data[16 * lane +: 16])))
          else $error("lane %0d: smp_data unknown while valid", lane);
      end
    end
  end

  task automatic group_arm(int lane);
    ctx_count[lane] = 0;
    res_count[lane] = 0;
    smp_count[lane] = 0;
    owed[lane] = 1'b0;
    queue_reported[lane] = 1'b0;
    mark_index[lane] = lane_samples[lane] > 16 ? 8 : 0;
    mark_cycle[lane] = core_cycle;
    last_sample_cycle[lane] = core_cycle;
    longest_gap[lane] = 0;
    last_progress[lane] = core_cycle;
    lane_armed[lane] = 1'b1;
    lane_started[lane] = 1'b0;
  endtask

  // a core reset loses every group and turns an owed residual into an orphan
  function automatic void lanes_abort();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_armed[lane] = 1'b0;
      lane_started[lane] = 1'b0;
      ctx_held[lane] = 1'b0;
      smp_held[lane] = 1'b0;
      if (owed[lane]) begin
        owed[lane] = 1'b0;
        orphan_offer[lane] = 1'b1;
        orphan_data[lane] = res_offer[lane] ? res_offer_data[lane] : residual_of(lane, owed_index[lane]);
      end
    end
  endfunction

  function automatic void orphan_inject(int lane);
    if (!orphan_offer[lane] && !owed[lane]) begin
      orphan_offer[lane] = 1'b1;
      orphan_data[lane] = 32'h0000_0100 + 32'(lane);
    end
  endfunction

  // ---------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------

  bit          request_write [AHB_SLOTS];
  logic [15:0] request_address [AHB_SLOTS];
  logic [31:0] request_data [AHB_SLOTS];
  logic [2:0]  request_size [AHB_SLOTS];
  bit          request_select [AHB_SLOTS];
  expect_t     request_expect [AHB_SLOTS];
  outcome_t    response_outcome [AHB_SLOTS];
  logic [31:0] response_data [AHB_SLOTS];
  int          ahb_posted = 0;
  int          ahb_issued = 0;
  int          ahb_completed = 0;
  event        ahb_done;

  longint      fab_cycle = 0;
  bit          fab_checks_on = 1'b0;
  bit          address_busy = 1'b0;
  bit          data_busy = 1'b0;
  bit          error_first = 1'b0;
  int          address_id = 0;
  int          data_id = 0;
  int          data_waits = 0;
  longint      fab_reset_start = -1;
  longint      fab_reset_end = 3;
  int          reset_trigger_id = -1;
  int          reset_trigger_delay = 0;
  int          reset_trigger_length = 0;
  int          fab_reset_length = 0;
  int          ahb_gap_max = 0;
  int          gap_left = 0;
  bit          idle_select = 1'b0;
  int unsigned ahb_random = 32'h1234_5678;

  function automatic int unsigned ahb_draw(int unsigned range);
    ahb_random = xorshift(ahb_random);
    return ahb_random % range;
  endfunction

  function automatic string outcome_name(outcome_t outcome);
    case (outcome)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      ABANDONED: return "abandoned";
      default: return "unselected";
    endcase
  endfunction

  function automatic string request_name(int id);
    int slot = id % AHB_SLOTS;
    return $sformatf("%s 0x%h%s", request_write[slot] ? "write" : "read", request_address[slot],
                     request_write[slot] ? $sformatf(" = 0x%h", request_data[slot]) : "");
  endfunction

  function automatic int ahb_post(bit write, logic [15:0] address, logic [31:0] data, expect_t expectation,
                                  logic [2:0] size = 3'd2, bit select = 1'b1);
    int id = ahb_posted;
    int slot = id % AHB_SLOTS;
    if (ahb_posted - ahb_completed >= AHB_SLOTS)
      fatal("AHB request ring overflow");
    request_write[slot] = write;
    request_address[slot] = address;
    request_data[slot] = data;
    request_size[slot] = size;
    request_select[slot] = select;
    request_expect[slot] = expectation;
    ahb_posted++;
    return id;
  endfunction

  function automatic void ahb_complete(int id, outcome_t outcome, logic [31:0] data);
    int slot = id % AHB_SLOTS;
    if (id != ahb_completed)
      fatal($sformatf("AHB master: transfer %0d completed out of order", id));
    response_outcome[slot] = outcome;
    response_data[slot] = data;
    if (request_expect[slot] == EXPECT_OKAY && outcome != OKAY)
      fail($sformatf("AHB %s: %s, expected OKAY", request_name(id), outcome_name(outcome)));
    if (request_expect[slot] == EXPECT_ERROR && outcome != ERROR)
      fail($sformatf("AHB %s: %s, expected ERROR", request_name(id), outcome_name(outcome)));
    ahb_completed = id + 1;
    -> ahb_done;
  endfunction

  // Counted apart and printed twice at most, so that the run goes on to the
  // other checks. Any count still fails the run.
  int reset_ready_errors = 0;

  function automatic void reset_ready_error(logic ready, logic resp, string where);
    reset_ready_errors++;
    if (reset_ready_errors <= 2)
      $display("ERROR %0.3f ns: AHB: HREADYOUT %b HRESP %b %s during fabric reset", $realtime, ready, resp, where);
  endfunction

  function automatic void ahb_sample();
    logic ready = ahb_hreadyout;
    logic resp = ahb_hresp;
    logic [31:0] read_data = ahb_hrdata;

    if (!fab_rst_n) begin
      if (fab_cycle > 1 && (ready !== 1'b1 || resp !== 1'b0))
        reset_ready_error(ready, resp, "at a fab_clk edge");
      return;
    end

    if (data_busy) begin
      int slot = data_id % AHB_SLOTS;
      if (!request_select[slot]) begin
        if (ready !== 1'b1 || resp !== 1'b0)
          fail("AHB: the slave answered a transfer addressed to another slave");
        ahb_complete(data_id, UNSELECTED, '0);
        data_busy = 1'b0;
      end else if (ready !== 1'b1) begin
        if (resp === 1'b1) begin
          if (error_first)
            fail($sformatf("AHB %s: HREADYOUT still low in the second ERROR cycle", request_name(data_id)));
          error_first = 1'b1;
        end else if (error_first) begin
          fail($sformatf("AHB %s: HRESP fell inside the ERROR response", request_name(data_id)));
        end
        data_waits++;
        if (data_waits > AHB_WAIT_LIMIT)
          fatal($sformatf("AHB %s: HREADYOUT low for %0d fab_clk cycles", request_name(data_id), AHB_WAIT_LIMIT));
      end else begin
        if (resp === 1'b1 && !error_first)
          fail($sformatf("AHB %s: one-cycle ERROR response", request_name(data_id)));
        if (resp !== 1'b1 && error_first)
          fail($sformatf("AHB %s: ERROR response without its second cycle", request_name(data_id)));
        if (resp === 1'b0 && !request_write[slot] && $isunknown(read_data))
          fail($sformatf("AHB %s: HRDATA unknown", request_name(data_id)));
        ahb_complete(data_id, resp === 1'b1 ? ERROR : OKAY, read_data);
        data_busy = 1'b0;
        error_first = 1'b0;
      end
    end else if (fab_checks_on && (ready !== 1'b1 || resp !== 1'b0)) begin
      fail($sformatf("AHB: HREADYOUT %b HRESP %b with no transfer in its data phase", ready, resp));
    end

    if (ready === 1'b1 && address_busy) begin
      data_busy = 1'b1;
      data_id = address_id;
      address_busy = 1'b0;
      data_waits = 0;
      error_first = 1'b0;
    end
  endfunction

  function automatic void ahb_idle();
    ahb_hsel = idle_select;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'(ahb_draw(65536)) & 16'hFFFC;
    ahb_hwrite = 1'(ahb_draw(2));
    ahb_hsize = 3'd2;
  endfunction

  function automatic void ahb_drive();
    // fabric reset, which also resets this master
    if (fab_reset_start >= 0 && fab_cycle >= fab_reset_start) begin
      fab_rst_n = 1'b0;
      fab_reset_end = fab_cycle + fab_reset_length;
      fab_reset_start = -1;
      if (data_busy)
        ahb_complete(data_id, ABANDONED, '0);
      if (address_busy)
        ahb_complete(address_id, ABANDONED, '0);
      data_busy = 1'b0;
      address_busy = 1'b0;
      error_first = 1'b0;
      gap_left = 0;
    end else if (!fab_rst_n && fab_cycle >= fab_reset_end) begin
      fab_rst_n = 1'b1;
    end
    if (!fab_rst_n) begin
      ahb_idle();
      ahb_hsel = 1'b0;
      return;
    end

    // address phase
    if (!address_busy) begin
      if (ahb_issued < ahb_posted && gap_left == 0) begin
        int slot = ahb_issued % AHB_SLOTS;
        address_id = ahb_issued;
        address_busy = 1'b1;
        ahb_issued++;
        ahb_hsel = request_select[slot];
        ahb_htrans = 2'b10;
        ahb_haddr = request_address[slot];
        ahb_hwrite = request_write[slot];
        ahb_hsize = request_size[slot];
        if (reset_trigger_id == address_id) begin
          fab_reset_start = fab_cycle + reset_trigger_delay;
          fab_reset_length = reset_trigger_length;
          reset_trigger_id = -1;
        end
        gap_left = ahb_gap_max > 0 ? int'(ahb_draw(ahb_gap_max + 1)) : 0;
      end else begin
        if (gap_left > 0)
          gap_left--;
        ahb_idle();
      end
    end

    // data phase
    if (data_busy && request_write[data_id % AHB_SLOTS])
      ahb_hwdata = request_data[data_id % AHB_SLOTS];
    else if (!data_busy)
      ahb_hwdata = ahb_draw(32'hFFFF_FFFF);
  endfunction

  always @(posedge fab_clk) begin
    fab_cycle++;
    ahb_sample();
    #(DRIVE_NS);
    ahb_drive();
  end

  always @(negedge fab_clk) begin
    if (!fab_rst_n && fab_cycle > 1 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      reset_ready_error(ahb_hreadyout, ahb_hresp, "at a falling fab_clk edge");
  end

  always @(posedge fab_clk) begin
    if (fab_checks_on && fab_rst_n) begin
      assert (!$isunknown({ahb_hreadyout, ahb_hresp, ahb_irq}))
        else $error("AHB outputs unknown: HREADYOUT %b HRESP %b irq %b", ahb_hreadyout, ahb_hresp, ahb_irq);
    end
  end

  function automatic logic [15:0] tile_address(int tile, logic [12:0] offset);
    return {3'(tile), offset};
  endfunction

  function automatic logic [12:0] node_offset(int node, bit high);
    return 13'(8 * node + (high ? 4 : 0));
  endfunction

  task automatic ahb_wait(int id);
    while (ahb_completed <= id)
      @(ahb_done);
  endtask

  task automatic ahb_access(bit write, logic [15:0] address, logic [31:0] data, output outcome_t outcome,
                            output logic [31:0] read_data, input logic [2:0] size = 3'd2, input bit select = 1'b1);
    int id = ahb_post(write, address, data, EXPECT_ANY, size, select);
    ahb_wait(id);
    outcome = response_outcome[id % AHB_SLOTS];
    read_data = response_data[id % AHB_SLOTS];
  endtask

  task automatic reg_write(int tile, logic [12:0] offset, logic [31:0] data);
    ahb_wait(ahb_post(1'b1, tile_address(tile, offset), data, EXPECT_OKAY));
  endtask

  task automatic reg_read(int tile, logic [12:0] offset, output logic [31:0] data);
    int id = ahb_post(1'b0, tile_address(tile, offset), '0, EXPECT_OKAY);
    ahb_wait(id);
    data = response_data[id % AHB_SLOTS];
  endtask

  task automatic reg_check(int tile, logic [12:0] offset, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(tile, offset, data);
    if (data !== expected)
      fail($sformatf("tile %0d %s (0x%h): read 0x%h, expected 0x%h", tile, what, tile_address(tile, offset),
                     data, expected));
  endtask

  task automatic expect_error(bit write, int tile, logic [12:0] offset, logic [31:0] data, string what,
                              logic [2:0] size = 3'd2);
    outcome_t outcome;
    logic [31:0] read_data;
    ahb_access(write, tile_address(tile, offset), data, outcome, read_data, size);
    if (outcome != ERROR)
      fail($sformatf("tile %0d %s: %s, expected ERROR", tile, what, outcome_name(outcome)));
  endtask

  task automatic node_write(int tile, int node, logic [63:0] word);
    void'(ahb_post(1'b1, tile_address(tile, node_offset(node, 1'b0)), word[31:0], EXPECT_OKAY));
    ahb_wait(ahb_post(1'b1, tile_address(tile, node_offset(node, 1'b1)), word[63:32], EXPECT_OKAY));
  endtask

  task automatic node_read(int tile, int node, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(tile, node_offset(node, 1'b0), low);
    reg_read(tile, node_offset(node, 1'b1), high);
    word = {high, low};
  endtask

  task automatic node_check(int tile, int node, logic [63:0] expected, string what);
    logic [63:0] word;
    node_read(tile, node, word);
    if (word !== expected)
      fail($sformatf("tile %0d node %0d %s: read 0x%h, expected 0x%h", tile, node, what, word, expected));
  endtask

  task automatic irq_wait(logic level, int cycles, string what);
    for (int cycle = 0; cycle < cycles && ahb_irq !== level; cycle++)
      @(posedge fab_clk);
    if (ahb_irq !== level)
      fail($sformatf("ahb_irq not %b within %0d fab_clk cycles %s", level, cycles, what));
  endtask

  // ---------------------------------------------------------------------
  // Groups through AHB
  // ---------------------------------------------------------------------

  // The header is read back after the tree, so that a node write landing
  // in a header register shows up here.
  task automatic header_check(int lane);
    reg_check(lane, REG_SIZE, lane_size[lane], "SIZE before START");
    reg_check(lane, REG_CHANNEL, lane_channel[lane], "CHANNEL before START");
    reg_check(lane, REG_STREAM, lane_stream[lane], "STREAM before START");
    reg_check(lane, REG_WP0, lane_wp0[lane], "WP0 before START");
    reg_check(lane, REG_WP1, lane_wp1[lane], "WP1 before START");
    reg_check(lane, REG_WP2, lane_wp2[lane], "WP2 before START");
  endtask

  task automatic group_program(int lane, bit start = 1'b1);
    int last;
    void'(ahb_post(1'b1, tile_address(lane, REG_STATUS), CLEAR_ALL, EXPECT_OKAY));
    void'(ahb_post(1'b1, tile_address(lane, REG_SIZE), lane_size[lane], EXPECT_OKAY));
    void'(ahb_post(1'b1, tile_address(lane, REG_CHANNEL), lane_channel[lane], EXPECT_OKAY));
    void'(ahb_post(1'b1, tile_address(lane, REG_STREAM), lane_stream[lane], EXPECT_OKAY));
    void'(ahb_post(1'b1, tile_address(lane, REG_WP0), lane_wp0[lane], EXPECT_OKAY));
    void'(ahb_post(1'b1, tile_address(lane, REG_WP1), lane_wp1[lane], EXPECT_OKAY));
    void'(ahb_post(1'b1, tile_address(lane, REG_WP2), lane_wp2[lane], EXPECT_OKAY));
    for (int node = 0; node < lane_node_count[lane]; node++) begin
      void'(ahb_post(1'b1, tile_address(lane, node_offset(node, 1'b0)), lane_nodes[lane][node][31:0], EXPECT_OKAY));
      void'(ahb_post(1'b1, tile_address(lane, node_offset(node, 1'b1)), lane_nodes[lane][node][63:32], EXPECT_OKAY));
    end
    last = ahb_post(1'b1, tile_address(lane, REG_IRQ_ENABLE), lane_irq_enable[lane], EXPECT_OKAY);
    ahb_wait(last);
    header_check(lane);
    group_arm(lane);
    if (start)
      group_start(lane);
  endtask

  task automatic group_start(int lane);
    logic [31:0] status;
    last_progress[lane] = core_cycle;
    lane_started[lane] = 1'b1;
    reg_write(lane, REG_CTRL, 32'h1);
    reg_read(lane, REG_STATUS, status);
    if (!(status[0] || (status[1] && smp_count[lane] >= lane_samples[lane])))
      fail($sformatf("lane %0d %s: STATUS 0x%h right after START, expected BUSY", lane, lane_case[lane], status));
  endtask

  // Read STATUS of a running group and check that it does not run ahead.
  // With at least twelve samples to go the group cannot end inside the
  // access, so a START must still be refused.
  task automatic group_watch(int lane);
    logic [31:0] status;
    if (lane_samples[lane] - smp_count[lane] >= 12)
      expect_error(1'b1, lane, REG_CTRL, 32'h1, "START during a group");
    reg_read(lane, REG_STATUS, status);
    if (smp_count[lane] < lane_samples[lane] && (status[1] || !status[0]))
      fail($sformatf("lane %0d %s: STATUS 0x%h with %0d of %0d samples taken", lane, lane_case[lane], status,
                     smp_count[lane], lane_samples[lane]));
    if (status[2] && (lane_first_flag[lane] < 0 || res_count[lane] <= lane_first_flag[lane]))
      fail($sformatf("lane %0d %s: RANGE_ERROR set after %0d residuals, first flagged sample is %0d", lane,
                     lane_case[lane], res_count[lane], lane_first_flag[lane]));
    if (status[3])
      fail($sformatf("lane %0d %s: PROTOCOL_ERROR set during the group", lane, lane_case[lane]));
  endtask

  task automatic group_finish(int lane);
    logic [31:0] status = '0;
    int polls = 0;
    while (smp_count[lane] < lane_samples[lane])
      @(posedge core_clk);
    while (!status[1] && polls < 20) begin
      reg_read(lane, REG_STATUS, status);
      polls++;
    end
    if (status !== lane_final[lane])
      fail($sformatf("lane %0d %s: STATUS 0x%h after the group, expected 0x%h", lane, lane_case[lane], status,
                     lane_final[lane]));
    if (ctx_count[lane] != lane_samples[lane] || res_count[lane] != lane_samples[lane])
      fail($sformatf("lane %0d %s: %0d contexts and %0d residuals for %0d samples", lane, lane_case[lane],
                     ctx_count[lane], res_count[lane], lane_samples[lane]));
    if ((status & lane_irq_enable[lane]) != 0)
      irq_wait(1'b1, 16, $sformatf("after tile %0d reported 0x%h", lane, status));
    reg_write(lane, REG_STATUS, CLEAR_ALL);
    reg_check(lane, REG_STATUS, 32'h0, "STATUS after clearing");
    lane_armed[lane] = 1'b0;
    lane_started[lane] = 1'b0;
  endtask

  // With the last samples held in the queue the tile is still busy: START
  // is refused and DONE stays clear, while RANGE_ERROR is already final.
  task automatic group_tail(int lane);
    logic [31:0] status;
    longint since = core_cycle;
    while (res_count[lane] < lane_samples[lane] && core_cycle - since < 400)
      @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    if (smp_count[lane] != lane_samples[lane] - tail_keep[lane] || smp_valid[lane] !== 1'b1)
      fail($sformatf("lane %0d %s: %0d of %0d samples taken and smp_valid %b with the last %0d held", lane,
                     lane_case[lane], smp_count[lane], lane_samples[lane], smp_valid[lane], tail_keep[lane]));
    expect_error(1'b1, lane, REG_CTRL, 32'h1, "START with the last samples still queued");
    reg_read(lane, REG_STATUS, status);
    if (status !== (BUSY | (lane_final[lane] & RANGE_ERROR)))
      fail($sformatf("lane %0d %s: STATUS 0x%h with the last %0d samples queued, expected 0x%h", lane,
                     lane_case[lane], status, tail_keep[lane], BUSY | (lane_final[lane] & RANGE_ERROR)));
    tail_keep[lane] = 0;
  endtask

  task automatic lane_settings(int lane, int ctx_pct, int smp_pct, int long_permille, int reply_extra);
    ctx_stall_pct[lane] = ctx_pct;
    smp_stall_pct[lane] = smp_pct;
    smp_long_stall_permille[lane] = long_permille;
    reply_extra_max[lane] = reply_extra;
  endtask

  // cases back to back on each lane
  string plan_case [LANES][8];
  int    plan_rows [LANES][8];
  int    plan_tail [LANES][8];
  int    plan_length [LANES] = '{default: 0};

  task automatic plan_add(int lane, string name, int rows = 0, int tail = 0);
    plan_case[lane][plan_length[lane]] = name;
    plan_rows[lane][plan_length[lane]] = rows;
    plan_tail[lane][plan_length[lane]] = tail;
    plan_length[lane]++;
  endtask

  task automatic plan_next(int lane, int step);
    case_load(lane, plan_case[lane][step]);
    if (plan_rows[lane][step] > 0)
      case_rows(lane, plan_rows[lane][step]);
    tail_keep[lane] = plan_tail[lane][step];
    group_program(lane);
  endtask

  task automatic plan_run(bit watch);
    int step [LANES];
    bit running [LANES];
    int active = 0;
    int turn = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      step[lane] = 0;
      running[lane] = plan_length[lane] > 0;
      if (running[lane]) begin
        plan_next(lane, 0);
        active++;
      end
    end
    while (active > 0) begin
      bit progress = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (running[lane] && tail_keep[lane] > 0 && smp_count[lane] >= lane_samples[lane] - tail_keep[lane]) begin
          group_tail(lane);
          progress = 1'b1;
        end
        if (running[lane] && smp_count[lane] >= lane_samples[lane]) begin
          group_finish(lane);
          step[lane]++;
          progress = 1'b1;
          if (step[lane] < plan_length[lane]) begin
            plan_next(lane, step[lane]);
          end else begin
            running[lane] = 1'b0;
            active--;
          end
        end
      end
      if (!progress && watch) begin
        turn = (turn + 1) % LANES;
        if (running[turn])
          group_watch(turn);
      end
      if (!progress)
        repeat (2) @(posedge fab_clk);
    end
    for (int lane = 0; lane < LANES; lane++)
      plan_length[lane] = 0;
  endtask

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  task automatic power_up();
    #0.2;
    core_rst_n = 1'b0;
    while (fab_rst_n !== 1'b1)
      @(posedge fab_clk);
    fab_checks_on = 1'b1;
    repeat (12) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    core_checks_on = 1'b1;
    repeat (16) @(posedge fab_clk);
  endtask

  // assert lead_ns ahead of the next core_clk edge, from just after an edge
  task automatic core_reset_assert(real lead_ns);
    #(period_ns - DRIVE_NS - lead_ns);
    core_rst_n = 1'b0;
    lanes_abort();
  endtask

  task automatic core_reset_release();
    @(posedge fab_clk);
    #(DRIVE_NS / 2.0);
    core_rst_n = 1'b1;
  endtask

  task automatic fab_reset_after(int id, int delay, int length);
    reset_trigger_id = id;
    reset_trigger_delay = delay;
    reset_trigger_length = length;
  endtask

  // ---------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------

  task automatic report_intervals(int first, int last, output real worst);
    worst = 0.0;
    for (int lane = first; lane <= last; lane++) begin
      real interval = lane_interval(lane);
      $display("lane %0d %s depth %0d: %0d samples, %0.2f cycles per sample, longest gap %0d", lane,
               lane_case[lane], lane_depth[lane], lane_samples[lane], interval, longest_gap[lane]);
      if (interval > worst)
        worst = interval;
    end
  endtask

  task automatic test_workload();
    real worst;
    realtime first_done;
    int figure;
    for (int lane = 0; lane < LANES; lane++) begin
      case_load(lane, $sformatf("workload_%0d", lane));
      group_program(lane, 1'b0);
    end
    for (int lane = 0; lane < LANES; lane++)
      group_start(lane);
    $display("FIGURE power_from_ns %0.0f", $realtime);
    for (int lane = 0; lane < LANES; lane++)
      group_finish(lane);
    first_done = last_sample_time[0];
    for (int lane = 1; lane < LANES; lane++)
      if (last_sample_time[lane] < first_done)
        first_done = last_sample_time[lane];
    $display("FIGURE power_to_ns %0.0f", first_done);
    report_intervals(0, LANES - 1, worst);
    figure = int'($ceil(worst));
    $display("FIGURE sample_interval %0d", figure);
    if (figure > INTERVAL_LIMIT)
      fail($sformatf("sample interval %0d cycles, above the limit of %0d", figure, INTERVAL_LIMIT));
    irq_wait(1'b0, 16, "after every tile was cleared");
  endtask

  task automatic test_deep();
    real worst;
    real interval [5];
    int depth_limit;
    case_load(0, "root_leaf");
    case_load(1, "root_leaf");
    case_chain(1, 1);
    case_load(2, "root_leaf");
    case_chain(2, 4);
    case_load(3, "root_leaf");
    case_chain(3, 8);
    case_load(4, "deep_6");
    if (lane_depth[0] != 0 || lane_depth[4] != 6)
      fail($sformatf("case depths %0d and %0d, expected 0 and 6", lane_depth[0], lane_depth[4]));
    for (int lane = 0; lane < 5; lane++)
      group_program(lane, 1'b0);
    for (int lane = 0; lane < 5; lane++)
      group_start(lane);
    for (int lane = 0; lane < 5; lane++)
      group_finish(lane);
    report_intervals(0, 4, worst);
    for (int lane = 0; lane < 5; lane++) begin
      interval[lane] = lane_interval(lane);
      depth_limit = INTERVAL_LIMIT + 4 * (lane_depth[lane] > 4 ? lane_depth[lane] - 4 : 0);
      if (interval[lane] > real'(depth_limit))
        fail($sformatf("lane %0d %s: %0.2f cycles per sample at depth %0d, limit %0d", lane, lane_case[lane],
                       interval[lane], lane_depth[lane], depth_limit));
    end
    if (interval[0] > interval[1])
      fail($sformatf("a root leaf takes %0.2f cycles per sample, more than the %0.2f of depth 1", interval[0],
                     interval[1]));
    if (interval[3] - interval[2] > 16.0)
      fail($sformatf("depth 8 takes %0.2f cycles more than depth 4, above four a level",
                     interval[3] - interval[2]));
  endtask

  task automatic test_narrow();
    for (int lane = 0; lane < LANES; lane++) begin
      plan_add(lane, $sformatf("width_%0d_height_1", lane + 1));
      plan_add(lane, $sformatf("width_%0d_height_2", lane + 1));
      plan_add(lane, $sformatf("width_%0d_height_2", LANES - lane));
      plan_add(lane, $sformatf("width_%0d_height_1", LANES - lane));
    end
    plan_run(1'b1);
  endtask

  task automatic test_narrow_rows();
    for (int lane = 0; lane < 4; lane++) begin
      plan_add(lane, $sformatf("width_%0d_height_4", lane + 1));
      plan_add(lane + 4, $sformatf("width_%0d_height_4", lane + 1));
      plan_add(lane + 4, $sformatf("width_%0d_height_4", 4 - lane));
      lane_settings(lane + 4, 20, 30, 20, 3);
    end
    plan_add(0, "width_256_height_1");
    plan_add(1, "width_256_height_2");
    plan_add(2, "width_256_height_2");
    lane_settings(2, 0, 20, 4, 2);
    plan_run(1'b0);
  endtask

  task automatic test_backpressure();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_settings(lane, 30, 25, 6, 3);
      plan_add(lane, $sformatf("workload_%0d", (lane + 5) % LANES), lane % 2 == 0 ? 2 : 1);
    end
    plan_run(1'b1);
    for (int lane = 0; lane < LANES; lane++)
      $display("lane %0d: at most %0d contexts ahead of the samples taken", lane, most_ahead[lane]);
  endtask

  task automatic test_range();
    string names [4] = '{"range_error", "wp_overflow", "extremes", "wp_products"};
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (names[step])
        plan_add(lane, names[(lane + step) % 4]);
      if (lane % 2 == 1)
        lane_settings(lane, 25, 25, 10, 2);
    end
    plan_run(1'b1);
  endtask

  // random trees and content on every lane, the last samples of each group held back
  task automatic test_random();
    for (int lane = 0; lane < LANES; lane++) begin
      plan_add(lane, $sformatf("multiply_%0d", lane % 2), 0, 1 + lane % 4);
      plan_add(lane, $sformatf("random_%0d", lane), 0, 1 + (lane + 1) % 4);
      if (lane % 2 == 1)
        lane_settings(lane, 20, 20, 4, 2);
    end
    plan_run(1'b1);
  endtask

  // register map, reserved bits, half node writes, refused transfers, busy tiles
  function automatic logic [31:0] header_pattern(int tile, int index);
    return xorshift(32'(16 * tile + index + 1) * 32'h9E37_79B9);
  endfunction

  task automatic test_ahb();
    logic [12:0] headers [6] = '{REG_SIZE, REG_CHANNEL, REG_STREAM, REG_WP0, REG_WP1, REG_WP2};
    logic [31:0] masks [6] = '{32'h00FF_00FF, 32'h0000_FFFF, 32'h000F_FFFF, 32'h1F1F_1F1F, 32'h001F_1F1F,
                               32'h0000_FFFF};
    logic [12:0] unmapped [5] = '{13'h0800, 13'h0FFC, 13'h1024, 13'h1800, 13'h1FFC};
    logic [63:0] word;
    logic [63:0] tree [MAX_NODES];
    logic [31:0] held;
    logic [31:0] data;
    outcome_t outcome;

    // reset values
    foreach (headers[index]) begin
      reg_check(0, headers[index], 32'h0, "after reset");
      reg_check(7, headers[index], 32'h0, "after reset");
    end
    reg_check(0, REG_STATUS, 32'h0, "STATUS after reset");
    reg_check(7, REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    reg_check(4, REG_CTRL, 32'h0, "CTRL after reset");

    // reserved bits read as zero
    foreach (headers[index]) begin
      reg_write(1, headers[index], 32'hFFFF_FFFF);
      reg_check(1, headers[index], masks[index], "written with all ones");
    end
    reg_write(1, REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_check(1, REG_IRQ_ENABLE, 32'h0000_000E, "IRQ_ENABLE written with all ones");
    irq_wait(1'b0, 4, "with every status bit clear");
    reg_write(1, REG_STATUS, 32'hFFFF_FFFF);
    reg_check(1, REG_STATUS, 32'h0, "STATUS written with all ones on an idle tile");
    reg_write(1, REG_CTRL, 32'hFFFF_FFFE);
    reg_check(1, REG_CTRL, 32'h0, "CTRL read");
    reg_check(1, REG_STATUS, 32'h0, "STATUS after a CTRL write without START");

    // each tile keeps its own header
    for (int tile = 0; tile < LANES; tile++)
      foreach (headers[index])
        void'(ahb_post(1'b1, tile_address(tile, headers[index]), header_pattern(tile, index), EXPECT_OKAY));
    for (int tile = 0; tile < LANES; tile++)
      foreach (headers[index])
        reg_check(tile, headers[index], header_pattern(tile, index) & masks[index], "own header value");

    // half node writes, tile 5 untouched since reset
    void'(ahb_post(1'b1, tile_address(5, node_offset(3, 1'b1)), 32'h8123_4567, EXPECT_OKAY));
    node_check(5, 3, 64'h8123_4567_0000_0000, "high half alone after reset");
    node_write(5, 7, 64'h8A0B_0C0D_1122_3344);
    node_check(5, 7, 64'h8A0B_0C0D_1122_3344, "low then high");
    reg_write(5, node_offset(7, 1'b0), 32'h5555_AAAA);
    node_check(5, 7, 64'h8A0B_0C0D_1122_3344, "after a lone low half");
    reg_write(5, node_offset(9, 1'b1), 32'h8109_0001);
    node_check(5, 9, 64'h8109_0001_5555_AAAA, "high half after the low half of another node");
    node_check(5, 7, 64'h8A0B_0C0D_1122_3344, "after the low half moved to node 9");
    reg_write(5, node_offset(9, 1'b1), 32'h8209_0002);
    reg_write(5, node_offset(9, 1'b0), 32'h6666_7777);
    node_check(5, 9, 64'h8209_0002_5555_AAAA, "high then low");
    reg_read(5, node_offset(7, 1'b1), data);
    reg_write(5, node_offset(11, 1'b1), 32'h830B_0003);
    node_check(5, 11, 64'h830B_0003_6666_7777, "held low half after a read");
    reg_write(4, node_offset(2, 1'b0), 32'h4444_0002);
    reg_write(5, node_offset(2, 1'b1), 32'h8402_0004);
    node_check(5, 2, 64'h8402_0004_6666_7777, "tile 5 after a low half on tile 4");
    reg_write(4, node_offset(2, 1'b1), 32'h8502_0005);
    node_check(4, 2, 64'h8502_0005_4444_0002, "tile 4 with its own low half");
    node_write(5, 0, 64'h8F00_FFFF_8000_0000);
    node_write(5, 255, 64'h80FF_0000_7FFF_FFFF);
    node_check(5, 0, 64'h8F00_FFFF_8000_0000, "first node");
    node_check(5, 255, 64'h80FF_0000_7FFF_FFFF, "last node");
    node_check(5, 3, 64'h8123_4567_0000_0000, "after writes to other nodes");

    // sizes, alignment and unmapped offsets
    reg_write(2, REG_SIZE, 32'h0003_0007);
    reg_write(2, REG_IRQ_ENABLE, 32'h0000_0002);
    node_write(2, 0, 64'h8000_0000_0000_0005);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_error(1'b0, 2, REG_SIZE, '0, $sformatf("read with HSIZE %0d", size), 3'(size));
      expect_error(1'b1, 2, REG_SIZE, 32'h00FF_00FF, $sformatf("write with HSIZE %0d", size), 3'(size));
    end
    expect_error(1'b0, 2, REG_SIZE + 13'd1, '0, "misaligned read");
    expect_error(1'b1, 2, REG_SIZE + 13'd2, 32'h00FF_00FF, "misaligned write");
    expect_error(1'b1, 2, node_offset(0, 1'b1) + 13'd2, 32'h8F00_0000, "misaligned node write");
    foreach (unmapped[index]) begin
      expect_error(1'b0, 2, unmapped[index], '0, $sformatf("read of offset 0x%h", unmapped[index]));
      expect_error(1'b1, 2, unmapped[index], 32'hFFFF_FFFF, $sformatf("write of offset 0x%h", unmapped[index]));
    end
    reg_check(2, REG_SIZE, 32'h0003_0007, "SIZE after refused writes");
    reg_check(2, REG_IRQ_ENABLE, 32'h0000_0002, "IRQ_ENABLE after refused writes");
    reg_check(2, REG_STATUS, 32'h0, "STATUS after refused writes");
    node_check(2, 0, 64'h8000_0000_0000_0005, "after refused writes");

    // transfers for another slave, and idle with HSEL high
    ahb_access(1'b1, tile_address(2, REG_SIZE), 32'h0000_0001, outcome, data, 3'd2, 1'b0);
    ahb_access(1'b1, tile_address(2, REG_CTRL), 32'h0000_0001, outcome, data, 3'd2, 1'b0);
    idle_select = 1'b1;
    repeat (20) @(posedge fab_clk);
    reg_check(2, REG_SIZE, 32'h0003_0007, "SIZE after a write to another slave");
    reg_check(2, REG_STATUS, 32'h0, "STATUS after a START to another slave");
    ahb_gap_max = 2;
    reg_check(6, REG_CHANNEL, header_pattern(6, 1) & masks[1], "CHANNEL with idle cycles between transfers");
    idle_select = 1'b0;

    // busy tile 3 waits on its first residual
    case_load(3, "width_8_height_2");
    lane_irq_enable[3] = 32'h0;
    lane_hold[3] = 1'b1;
    group_program(3, 1'b1);
    while (!owed[3])
      @(posedge core_clk);
    for (int node = 0; node < lane_node_count[3]; node++)
      tree[node] = lane_nodes[3][node];
    held = lane_nodes[3][lane_node_count[3] - 1][31:0];
    expect_error(1'b0, 3, node_offset(0, 1'b0), '0, "node read while busy");
    expect_error(1'b0, 3, node_offset(0, 1'b1), '0, "node read while busy");
    expect_error(1'b1, 3, node_offset(0, 1'b0), 32'hDEAD_BEEF, "low half write while busy");
    expect_error(1'b1, 3, node_offset(1, 1'b1), 32'h8000_0000, "high half write while busy");
    foreach (headers[index])
      expect_error(1'b1, 3, headers[index], 32'h0000_0001, "header write while busy");
    expect_error(1'b1, 3, REG_CTRL, 32'h1, "START while busy");
    reg_write(3, REG_CTRL, 32'h0);
    reg_check(3, REG_STATUS, BUSY, "STATUS while busy");
    reg_write(3, REG_STATUS, CLEAR_ALL);
    reg_check(3, REG_STATUS, BUSY, "STATUS after clearing while busy");
    reg_check(3, REG_SIZE, lane_size[3], "SIZE read while busy");
    reg_check(3, REG_WP0, lane_wp0[3], "WP0 read while busy");
    reg_check(3, REG_WP2, lane_wp2[3], "WP2 read while busy");
    reg_write(3, REG_IRQ_ENABLE, 32'h0000_0002);
    reg_check(3, REG_IRQ_ENABLE, 32'h0000_0002, "IRQ_ENABLE written while busy");
    lane_irq_enable[3] = 32'h0000_0002;
    irq_wait(1'b0, 4, "while tile 3 is busy");
    lane_hold[3] = 1'b0;
    while (smp_count[3] < lane_samples[3])
      @(posedge core_clk);
    irq_wait(1'b1, 40, "after tile 3 finished with DONE enabled");
    reg_write(3, REG_IRQ_ENABLE, 32'h0);
    irq_wait(1'b0, 16, "after DONE was masked");
    reg_write(3, REG_IRQ_ENABLE, 32'h0000_0002);
    group_finish(3);
    irq_wait(1'b0, 16, "after DONE was cleared");
    foreach (headers[index])
      reg_check(3, headers[index], index == 0 ? lane_size[3] : index == 1 ? lane_channel[3] :
                index == 2 ? lane_stream[3] : index == 3 ? lane_wp0[3] : index == 4 ? lane_wp1[3] : lane_wp2[3],
                "header after refused writes");
    for (int node = 0; node < lane_node_count[3]; node++)
      node_check(3, node, tree[node], "after refused writes");
    reg_write(3, node_offset(200, 1'b1), 32'h80C8_0000);
    node_check(3, 200, {32'h80C8_0000, held}, "held low half after a refused write");

    // the tree still runs after all that
    group_program(3, 1'b1);
    group_finish(3);
  endtask

  // core reset in mid-traffic, orphans, first access after release
  int    round_lane [4] = '{0, 0, 3, 5};
  string round_kind [4] = '{"0.1 ns ahead of a residual transfer", "with an AHB read pending",
                            "0.1 ns ahead of a context transfer", "0.1 ns ahead of a sample transfer"};

  task automatic core_round_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      case_load(lane, lane % 3 == 0 ? "width_256_height_2" : lane % 3 == 1 ? "width_256_height_1" : "deep_6");
      lane_hold[lane] = 1'b1;
      group_program(lane, 1'b1);
    end
    for (int lane = 0; lane < LANES; lane++)
      lane_hold[lane] = 1'b0;
  endtask

  task automatic core_round(int round);
    int lane = round_lane[round];
    int pending = -1;
    int first_write;
    int first_read;
    outcome_t write_outcome;
    outcome_t read_outcome;
    logic [31:0] read_value;
    logic [31:0] value = 32'h0000_1230 + 32'(round);

    core_round_traffic();
    while (smp_count[LANES - 1] <= 20)
      @(posedge core_clk);

    // assert just ahead of the edge that would complete a transfer
    case (round)
      0: begin
        @(posedge res_valid[lane]);
        core_reset_assert(0.1);
      end
      1: begin
        pending = ahb_post(1'b0, tile_address(7, REG_STATUS), '0, EXPECT_ERROR);
        while (!(data_busy && data_id == pending))
          @(posedge fab_clk);
        @(posedge fab_clk);
        @(posedge core_clk);
        core_reset_assert(0.37);
      end
      2: begin
        @(posedge ctx_valid[lane]);
        #(DRIVE_NS);
        core_reset_assert(0.1);
      end
      default: begin
        @(posedge smp_valid[lane]);
        #(DRIVE_NS);
        core_reset_assert(0.1);
      end
    endcase
    $display("core reset %0d asserted %s", round, round_kind[round]);

    // every access during the reset ends with ERROR
    if (pending >= 0)
      ahb_wait(pending);
    repeat (6) @(posedge fab_clk);
    expect_error(1'b0, 2, REG_SIZE, '0, "read during core reset");
    expect_error(1'b1, 2, REG_CHANNEL, 32'h0000_0055, "write during core reset");
    repeat (round * 3) @(posedge core_clk);

    // release, then a write and a read in the first fab_clk cycle
    core_reset_release();
    first_write = ahb_post(1'b1, tile_address(2, REG_CHANNEL), value, EXPECT_ANY);
    first_read = ahb_post(1'b0, tile_address(2, REG_CHANNEL), '0, EXPECT_ANY);
    for (int other = 0; other < LANES; other++)
      orphan_inject(other);
    ahb_wait(first_read);
    write_outcome = response_outcome[first_write % AHB_SLOTS];
    read_outcome = response_outcome[first_read % AHB_SLOTS];
    read_value = response_data[first_read % AHB_SLOTS];
    $display("first write after core reset: %s, first read: %s 0x%h", outcome_name(write_outcome),
             outcome_name(read_outcome), read_value);
    if (read_outcome == OKAY && read_value !== (write_outcome == OKAY ? value : 32'h0))
      fail($sformatf("first read after core reset returned 0x%h after a write that ended %s", read_value,
                     outcome_name(write_outcome)));
    repeat (20) @(posedge fab_clk);
    reg_check(2, REG_CHANNEL, write_outcome == OKAY ? value : 32'h0, "CHANNEL written in the first cycle after core reset");

    // orphans are dropped with PROTOCOL_ERROR
    for (int other = 0; other < LANES; other++)
      while (orphan_offer[other])
        @(posedge core_clk);
    for (int other = 0; other < LANES; other++) begin
      reg_check(other, REG_STATUS, PROTOCOL_ERROR, "STATUS after an orphan residual");
      reg_check(other, REG_SIZE, 32'h0, "SIZE after core reset");
    end
    reg_write(6, REG_IRQ_ENABLE, PROTOCOL_ERROR);
    irq_wait(1'b1, 16, "with PROTOCOL_ERROR enabled");
    reg_write(6, REG_STATUS, DONE | RANGE_ERROR);
    reg_check(6, REG_STATUS, PROTOCOL_ERROR, "STATUS after clearing other bits");
    reg_write(6, REG_STATUS, PROTOCOL_ERROR);
    for (int other = 0; other < LANES; other++)
      reg_write(other, REG_STATUS, CLEAR_ALL);
    irq_wait(1'b0, 16, "after PROTOCOL_ERROR was cleared");
    reg_write(6, REG_IRQ_ENABLE, 32'h0);

    // the held low half resets with the core domain
    reg_write(4, node_offset(250, 1'b1), 32'h80FA_0000 + 32'(round));
    node_check(4, 250, {32'h80FA_0000 + 32'(round), 32'h0}, "high half alone after core reset");
  endtask

  // Core resets that span one or two core_clk edges, in mid-traffic. Even a
  // reset seen on a single edge must keep every lane closed until its tile
  // leaves reset, five edges after the release, and that holds on every
  // reset of a run, not only the first.
  int short_reset_edges [3] = '{1, 2, 1};

  task automatic core_short_resets();
    foreach (short_reset_edges[index]) begin
      int edges = short_reset_edges[index];
      string opened = "";

      core_round_traffic();
      while (smp_count[LANES - 1] <= 20)
        @(posedge core_clk);
      @(posedge core_clk);
      #(DRIVE_NS);
      core_reset_assert(0.3);
      repeat (edges) @(posedge core_clk);
      #(period_ns / 2.0);
      core_rst_n = 1'b1;
      $display("short core reset %0d: low on %0d core_clk edge(s), released mid-cycle", index, edges);

      // release latency of each lane, seen at res_ready
      for (int lane = 0; lane < LANES; lane++)
        orphan_inject(lane);
      for (int lane = 0; lane < LANES; lane++)
        while (orphan_offer[lane])
          @(posedge core_clk);
      for (int lane = 0; lane < LANES; lane++) begin
        opened = {opened, $sformatf(" %0d", open_edge[lane])};
        if (open_edge[lane] < 5)
          fail($sformatf("lane %0d: res_ready opened %0d edges after a %0d-edge core reset, before the tile left reset",
                         lane, open_edge[lane], edges));
        else if (open_edge[lane] != open_edge[0])
          fail($sformatf("lane %0d: res_ready opened %0d edges after the release, lane 0 after %0d", lane,
                         open_edge[lane], open_edge[0]));
      end
      $display("short core reset %0d: res_ready of lanes 0 to 7 opened after edges%s", index, opened);

      // orphans are dropped with PROTOCOL_ERROR
      repeat (8) @(posedge fab_clk);
      for (int lane = 0; lane < LANES; lane++) begin
        reg_check(lane, REG_STATUS, PROTOCOL_ERROR, "STATUS after a short core reset and an orphan");
        reg_write(lane, REG_STATUS, CLEAR_ALL);
      end
    end
  endtask

  task automatic test_core_reset();
    for (int round = 0; round < 4; round++)
      core_round(round);
    core_short_resets();

    // new groups run correctly
    for (int lane = 0; lane < LANES; lane++)
      plan_add(lane, lane % 2 == 0 ? $sformatf("width_%0d_height_2", lane + 1) : "root_leaf");
    plan_add(1, "workload_1", 1);
    plan_run(1'b0);
  endtask

  // fabric reset at each phase of an access while the lanes run
  task automatic test_fab_reset();
    logic [31:0] channel7 = 32'h0000_7C7C;
    logic [31:0] stream7 = 32'h0007_5151;
    logic [31:0] wp2_7 = 32'h0000_7A7A;
    logic [63:0] nodes0 [16];
    logic [31:0] irq0;
    logic [31:0] data;
    logic [63:0] word;

    for (int lane = 1; lane < 7; lane++) begin
      case_load(lane, lane % 2 == 1 ? "width_256_height_2" : "deep_6");
      group_program(lane, 1'b0);
    end
    for (int lane = 1; lane < 7; lane++)
      group_start(lane);

    reg_write(7, REG_CHANNEL, channel7);
    reg_write(7, REG_STREAM, stream7);
    reg_write(7, REG_WP2, wp2_7);
    for (int node = 0; node < 16; node++) begin
      nodes0[node] = {8'h80, 8'(node), 16'(node * 3), 32'hC0DE_0000 + 32'(node)};
      node_write(0, node, nodes0[node]);
    end

    for (int phase = 1; phase <= 20; phase++) begin
      int length = 1 + phase % 3;
      int trigger;
      int first_write;
      int first_read;
      int node = phase % 14 + 1;
      logic [31:0] new_channel = 32'h0000_A000 + 32'(phase);
      logic [63:0] new_node = {8'h81, 8'(phase), 16'h0, 32'hF00D_0000 + 32'(phase)};
      irq0 = 32'(phase % 2) << 1;

      // the access that the reset abandons
      case (phase % 4)
        0: trigger = ahb_post(1'b1, tile_address(7, REG_CHANNEL), new_channel, EXPECT_ANY);
        1: begin
          reg_write(0, node_offset(node, 1'b0), new_node[31:0]);
          trigger = ahb_post(1'b1, tile_address(0, node_offset(node, 1'b1)), new_node[63:32], EXPECT_ANY);
        end
        2: trigger = ahb_post(1'b0, tile_address(7, REG_CHANNEL), '0, EXPECT_ANY);
        default: trigger = ahb_post(1'b1, tile_address(1 + phase % 6, REG_SIZE), 32'h0, EXPECT_ANY);
      endcase
      fab_reset_after(trigger, phase, length);
      while (fab_rst_n !== 1'b0)
        @(posedge fab_clk);

      // a write and a read in the first cycle after release
      first_write = ahb_post(1'b1, tile_address(0, REG_IRQ_ENABLE), irq0, EXPECT_OKAY);
      first_read = ahb_post(1'b0, tile_address(7, REG_STREAM), '0, EXPECT_OKAY);
      ahb_wait(first_read);
      if (response_data[first_read % AHB_SLOTS] !== stream7)
        fail($sformatf("fabric reset at phase %0d: first read returned 0x%h, expected tile 7 STREAM 0x%h", phase,
                       response_data[first_read % AHB_SLOTS], stream7));

      // the abandoned access happened once or not at all, and only where it was aimed
      reg_check(0, REG_IRQ_ENABLE, irq0, "IRQ_ENABLE written in the first cycle after fabric reset");
      case (phase % 4)
        0: begin
          reg_read(7, REG_CHANNEL, data);
          if (data !== channel7 && data !== new_channel)
            fail($sformatf("fabric reset at phase %0d: CHANNEL 0x%h, expected 0x%h or 0x%h", phase, data, channel7,
                           new_channel));
          channel7 = data;
        end
        1: begin
          node_read(0, node, word);
          if (word !== nodes0[node] && word !== new_node)
            fail($sformatf("fabric reset at phase %0d: node %0d is 0x%h, expected 0x%h or 0x%h", phase, node, word,
                           nodes0[node], new_node));
          nodes0[node] = word;
          node_check(0, node - 1, nodes0[node - 1], "beside an abandoned write");
          node_check(0, node + 1, nodes0[node + 1], "beside an abandoned write");
        end
        default: ;
      endcase
      reg_check(7, REG_CHANNEL, channel7, "CHANNEL after a fabric reset");
      reg_check(7, REG_WP2, wp2_7, "WP2 after a fabric reset");
    end

    // short reset between a read of tile 7 and the next two accesses
    for (int delay = 1; delay <= 4; delay++) begin
      int first_write;
      int first_read;
      int abandoned = ahb_post(1'b0, tile_address(7, REG_CHANNEL), '0, EXPECT_ANY);
      fab_reset_after(abandoned, delay, 2);
      while (fab_rst_n !== 1'b0)
        @(posedge fab_clk);
      first_write = ahb_post(1'b1, tile_address(0, REG_CHANNEL), 32'h0000_0C00 + 32'(delay), EXPECT_OKAY);
      first_read = ahb_post(1'b0, tile_address(7, REG_STREAM), '0, EXPECT_OKAY);
      ahb_wait(first_read);
      if (response_data[first_read % AHB_SLOTS] !== stream7)
        fail($sformatf("short fabric reset %0d cycles into a read: tile 7 STREAM read 0x%h, expected 0x%h", delay,
                       response_data[first_read % AHB_SLOTS], stream7));
      reg_check(0, REG_CHANNEL, 32'h0000_0C00 + 32'(delay), "CHANNEL written right after a short fabric reset");
    end

    reg_write(0, REG_IRQ_ENABLE, 32'h0);
    for (int lane = 1; lane < 7; lane++)
      group_finish(lane);
  endtask

  // random resets of either domain in mixed traffic
  task automatic test_soak();
    string pool [7] = '{"width_256_height_1", "deep_6", "root_leaf", "width_3_height_4", "width_8_height_2",
                        "extremes", "width_1_height_4"};
    for (int round = 0; round < 7; round++) begin
      int event_kind = round == 6 ? 2 : int'(ahb_draw(2));
      for (int lane = 0; lane < LANES; lane++) begin
        case_load(lane, pool[ahb_draw(7)]);
        if (ahb_draw(2) == 0)
          lane_settings(lane, 0, 0, 0, 0);
        else
          lane_settings(lane, int'(ahb_draw(40)), int'(ahb_draw(40)), int'(ahb_draw(10)), int'(ahb_draw(4)));
        group_program(lane, 1'b0);
      end
      for (int lane = 0; lane < LANES; lane++)
        group_start(lane);
      repeat (100 + ahb_draw(1500)) @(posedge core_clk);

      if (event_kind == 0) begin
        real lead = 0.05 + real'(ahb_draw(100)) / 100.0;
        $display("round %0d: core reset %0.2f ns ahead of an edge", round, lead);
        @(posedge core_clk);
        #(DRIVE_NS);
        core_reset_assert(lead);
        repeat (1 + ahb_draw(20)) @(posedge core_clk);
        core_reset_release();
        for (int lane = 0; lane < LANES; lane++)
          orphan_inject(lane);
        for (int lane = 0; lane < LANES; lane++)
          while (orphan_offer[lane])
            @(posedge core_clk);
        repeat (8) @(posedge fab_clk);
        for (int lane = 0; lane < LANES; lane++) begin
          reg_check(lane, REG_STATUS, PROTOCOL_ERROR, "STATUS after core reset and an orphan");
          reg_write(lane, REG_STATUS, CLEAR_ALL);
        end
      end else begin
        int tile = int'(ahb_draw(LANES));
        int delay = 1 + int'(ahb_draw(16));
        int length = 1 + int'(ahb_draw(4));
        int abandoned = ahb_post(1'b0, tile_address(tile, ahb_draw(2) == 0 ? REG_STATUS : REG_SIZE), '0,
                                 EXPECT_ANY);
        if (event_kind == 1) begin
          $display("round %0d: fabric reset for %0d cycles, %0d cycles into a read of tile %0d", round, length,
                   delay, tile);
          fab_reset_after(abandoned, delay, length);
          while (fab_rst_n !== 1'b0)
            @(posedge fab_clk);
        end
        ahb_wait(abandoned);
        for (int lane = 0; lane < LANES; lane++)
          reg_check(lane, REG_SIZE, lane_size[lane], "SIZE during the group");
        for (int lane = 0; lane < LANES; lane++)
          group_finish(lane);
      end
    end
    for (int lane = 0; lane < LANES; lane++)
      lane_settings(lane, 0, 0, 0, 0);
  endtask

  // ---------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------

  int watchdog_us = 0;

  initial begin
    while (watchdog_us == 0)
      #1;
    #(real'(watchdog_us) * 1000.0);
    fatal($sformatf("watchdog: %s did not finish within %0d us", test_name, watchdog_us));
  end

  initial begin : main
    int unsigned seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int lane = 0; lane < LANES; lane++)
      lane_random[lane] = xorshift(seed * 32'h9E37_79B9 + 32'(lane) * 32'h85EB_CA6B + 1);
    ahb_random = xorshift(seed + 32'h1234_5678);
    case (test_name)
      "workload": watchdog_us = 200;
      "backpressure": watchdog_us = 300;
      default: watchdog_us = 200;
    endcase
    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns);

    power_up();
    case (test_name)
      "workload": test_workload();
      "deep": test_deep();
      "narrow": test_narrow();
      "narrow_rows": test_narrow_rows();
      "backpressure": test_backpressure();
      "ahb": test_ahb();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "range": test_range();
      "soak": test_soak();
      "random": test_random();
      default: fatal({"unknown test ", test_name});
    endcase

    repeat (20) @(posedge core_clk);
    if (reset_ready_errors > 0) begin
      error_count++;
      $display("ERROR: HREADYOUT low or HRESP set at %0d fab_clk edges during fabric reset", reset_ready_errors);
    end
    $display("%s: %0d errors, %0.1f us", test_name, error_count, $realtime / 1000.0);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    $finish;
  end

endmodule
