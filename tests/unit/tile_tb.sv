// Smoke test of mrt_tile against the generated group cases
`timescale 1ns / 1ps

module tile_tb;
  import mrt_pkg::*;

  import "DPI-C" function void exit(input int code);

  parameter int WINDOW_DEPTH = 8;

  localparam int CASE_WORDS = 1 << 17;
  localparam int MAX_SAMPLES = 1 << 16;
  localparam int TIMEOUT_CYCLES = 200000;
  localparam logic [31:0] MAGIC = 32'h4D525431;

  logic                        core_clk;
  logic                        core_rst_n;
  logic                        ctx_valid;
  logic                        ctx_ready;
  logic [7:0]                  ctx_data;
  logic                        res_valid;
  logic                        res_ready;
  logic [31:0]                 res_data;
  logic                        smp_valid;
  logic                        smp_ready;
  logic [15:0]                 smp_data;
  logic                        node_read;
  logic [7:0]                  node_addr;
  logic [63:0]                 node_data;
  logic                        row_in_valid;
  logic [COLUMN_W-1:0]         row_in_data;
  logic                        row_credit;
  logic                        row_out_valid;
  logic [COLUMN_W-1:0]         row_out_data;
  logic                        cfg_start;
  logic [7:0]                  cfg_width_m1 = '0;
  logic [7:0]                  cfg_height_m1 = '0;
  logic [15:0]                 cfg_channel = '0;
  logic [19:0]                 cfg_stream = '0;
  logic [WP_PARAMS_W-1:0]      cfg_wp = '0;
  logic                        cfg_busy;
  logic                        cfg_done;
  logic                        cfg_range_error;
  logic                        cfg_protocol_error;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  initial begin
    core_clk = 1'b0;
    forever begin
      #0.5 core_clk = ~core_clk;
    end
  end

  mrt_tile #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .ctx_valid(ctx_valid),
    .ctx_ready(ctx_ready),
    .ctx_data(ctx_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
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

  // case contents

  logic [31:0] words [CASE_WORDS];
  logic [63:0] nodes [256];
  logic [31:0] symbols [MAX_SAMPLES];
  logic [15:0] expected_sample [MAX_SAMPLES];
  logic [7:0]  expected_context [MAX_SAMPLES];
  logic        expected_range [MAX_SAMPLES];
  logic        seen_range [MAX_SAMPLES];
  int          sample_count;
  int          width;
  int          height;
  logic        expected_status_range;

  // per-case state

  int     cycle;
  int     errors;
  int     contexts;
  int     residuals;
  int     samples;
  int     credits;
  int     credits_total;
  int     words_out;
  int     words_in;
  int     protocol_pulses;
  int     done_pulses;
  bit     range_pulse_seen;
  bit     clear;
  int     sink_ready_one_in;
  int     feeder_latency;
  int     residual_cycle [MAX_SAMPLES];
  int     reply_countdown;
  bit     orphan;
  bit     hold_lanes;
  logic [COLUMN_W-1:0] written_back [$];

  function automatic void fail(string message);
    if (errors < 10) begin
      $display("  error at cycle %0d: %s", cycle, message);
    end
    errors++;
  endfunction

  // node SRAM: index taken on one edge, word registered by the tile on the next
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
    if (node_read) begin
      node_data <= nodes[node_addr];
    end
  end

  // entropy decoder: the residual is offered on the second edge after the handshake
  always @(posedge core_clk) begin
    if (!core_rst_n || clear) begin
      contexts <= 0;
      residuals <= 0;
      reply_countdown <= 0;
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      if (ctx_valid && ctx_ready) begin
        if (contexts >= sample_count) begin
          fail("context beyond the last sample");
        end else if (ctx_data !== expected_context[contexts]) begin
          fail($sformatf("sample %0d context %0d, expected %0d", contexts, ctx_data, expected_context[contexts]));
        end
        contexts <= contexts + 1;
        reply_countdown <= 1;
      end else if (reply_countdown != 0) begin
        reply_countdown <= reply_countdown - 1;
        if (reply_countdown == 1) begin
          res_valid <= 1'b1;
          res_data <= symbols[residuals];
        end
      end
      if (orphan) begin
        res_valid <= 1'b1;
        res_data <= 32'd5;
      end
      if (res_valid && res_ready) begin
        residual_cycle[residuals] <= cycle;
        residuals <= residuals + 1;
        res_valid <= 1'b0;
      end
    end
  end

  // row feeder: the k-th word read is the k-th word written back
  logic [COLUMN_W-1:0] feed_pipe [32];
  logic [31:0]         feed_valid;

  always @(posedge core_clk) begin
    int next_credits;
    if (!core_rst_n || clear) begin
      credits <= 0;
      credits_total <= 0;
      words_out <= 0;
      words_in <= 0;
      feed_valid <= '0;
      row_in_valid <= 1'b0;
      row_in_data <= '0;
      written_back.delete();
    end else begin
      next_credits = credits;
      if (row_credit) begin
        next_credits++;
        credits_total <= credits_total + 1;
      end
      if (row_out_valid) begin
        int row;
        int column;
        logic [15:0] nn_value;
        written_back.push_back(row_out_data);
        row = words_out / width;
        column = words_out % width;
        nn_value = (row == 0) ? 16'd0 : expected_sample[(row - 1) * width + column];
        if (words_out >= (height - 1) * width) begin
          fail("write-back beyond row h-2");
        end else if (row_out_data[15:0] !== expected_sample[row * width + column] || row_out_data[31:16] !== nn_value) begin
          fail($sformatf("write-back %0d (row %0d column %0d) holds %h %h", words_out, row, column, row_out_data[31:16], row_out_data[15:0]));
        end
        words_out <= words_out + 1;
      end
      feed_valid <= feed_valid << 1;
      for (int i = 31; i > 0; i--) begin
        feed_pipe[i] <= feed_pipe[i-1];
      end
      if (next_credits > 0 && written_back.size() > 0 && !row_out_valid) begin
        next_credits--;
        feed_pipe[0] <= written_back.pop_front();
        feed_valid[0] <= 1'b1;
      end
      credits <= next_credits;
      row_in_valid <= feed_valid[feeder_latency - 1];
      row_in_data <= feed_pipe[feeder_latency - 1];
      if (row_in_valid) begin
        words_in <= words_in + 1;
      end
    end
  end

  // sink and status pulses
  always @(posedge core_clk) begin
    if (!core_rst_n || clear) begin
      samples <= 0;
      protocol_pulses <= 0;
      done_pulses <= 0;
      range_pulse_seen <= 1'b0;
      smp_ready <= 1'b1;
    end else begin
      smp_ready <= !hold_lanes && ($urandom_range(sink_ready_one_in - 1) == 0);
      if (smp_valid && smp_ready) begin
        if (samples >= sample_count) begin
          fail("sample beyond the last one");
        end else if (smp_data !== expected_sample[samples]) begin
          fail($sformatf("sample %0d (x %0d, y %0d) is %h, expected %h", samples, samples % width, samples / width, smp_data, expected_sample[samples]));
        end
        samples <= samples + 1;
      end
      if (cfg_range_error) begin
        range_pulse_seen <= 1'b1;
        if (residuals > 0) begin
          seen_range[residuals - 1] <= 1'b1;
        end
      end
      if (cfg_protocol_error) begin
        protocol_pulses <= protocol_pulses + 1;
      end
      if (cfg_done) begin
        done_pulses <= done_pulses + 1;
      end
    end
  end

  // case loading

  function automatic bit load_case(string path);
    int index;
    int node_total;
    int file;
    for (int i = 0; i < CASE_WORDS; i++) begin
      words[i] = 'x;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("  cannot open %s", path);
      return 1'b0;
    end
    $fclose(file);
    $readmemh(path, words);
    if (words[0] !== MAGIC) begin
      $display("  %s: bad magic %h", path, words[0]);
      return 1'b0;
    end
    width = int'(words[1][7:0]) + 1;
    height = int'(words[1][23:16]) + 1;
    for (int i = 0; i < 256; i++) begin
      nodes[i] = '0;
    end
    node_total = int'(words[7]);
    for (int i = 0; i < node_total; i++) begin
      nodes[i] = {words[9 + 2 * i], words[8 + 2 * i]};
    end
    index = 8 + 2 * node_total;
    sample_count = int'(words[index]);
    if (sample_count != width * height) begin
      $display("  %s: %0d samples for %0d x %0d", path, sample_count, width, height);
      return 1'b0;
    end
    index++;
    for (int i = 0; i < sample_count; i++) begin
      symbols[i] = words[index];
      expected_sample[i] = words[index + 1][15:0];
      expected_context[i] = words[index + 1][23:16];
      expected_range[i] = words[index + 1][24];
      seen_range[i] = 1'b0;
      index += 2;
    end
    expected_status_range = words[index][2];
    cfg_width_m1 = words[1][7:0];
    cfg_height_m1 = words[1][23:16];
    cfg_channel = words[2][15:0];
    cfg_stream = words[3][19:0];
    cfg_wp = {words[6][15:12], words[6][11:8], words[6][7:4], words[6][3:0],
              words[5][20:16], words[5][12:8], words[5][4:0],
              words[4][28:24], words[4][20:16], words[4][12:8], words[4][4:0]};
    return 1'b1;
  endfunction

  // one group

  task automatic run_case(string name, string directory, output bit pass);
    int start_cycle;
    int steady_first;
    int slowest;
    int interval;
    bit timed_out;
    errors = 0;
    pass = 1'b0;
    if (!load_case({directory, "/", name, ".hex"})) begin
      return;
    end
    @(negedge core_clk);
    clear = 1'b1;
    @(negedge core_clk);
    clear = 1'b0;
    cfg_start = 1'b1;
    @(negedge core_clk);
    cfg_start = 1'b0;
    start_cycle = cycle;
    timed_out = 1'b1;
    repeat (TIMEOUT_CYCLES) begin
      @(posedge core_clk);
      if (done_pulses != 0) begin
        timed_out = 1'b0;
        break;
      end
    end
    repeat (4) @(posedge core_clk);

    if (timed_out) begin
      fail($sformatf("no DONE after %0d cycles (%0d contexts, %0d samples, %0d credits, %0d words in, %0d out)",
                     TIMEOUT_CYCLES, contexts, samples, credits_total, words_in, words_out));
    end
    if (samples != sample_count) begin
      fail($sformatf("%0d samples of %0d", samples, sample_count));
    end
    if (cfg_busy) begin
      fail("still busy after DONE");
    end
    if (done_pulses != 1) begin
      fail($sformatf("%0d DONE pulses", done_pulses));
    end
    if (protocol_pulses != 0) begin
      fail("protocol error");
    end
    if (credits_total != (height - 1) * width || words_in != (height - 1) * width || words_out != (height - 1) * width) begin
      fail($sformatf("row words: %0d credits, %0d in, %0d out, expected %0d", credits_total, words_in, words_out, (height - 1) * width));
    end
    if (range_pulse_seen != expected_status_range) begin
      fail($sformatf("RANGE_ERROR %0d, expected %0d", range_pulse_seen, expected_status_range));
    end
    for (int i = 0; i < sample_count && i < residuals; i++) begin
      if (seen_range[i] != expected_range[i]) begin
        fail($sformatf("sample %0d range flag %0d, expected %0d", i, seen_range[i], expected_range[i]));
      end
    end

    // steady state: samples after the first two
    slowest = 0;
    steady_first = (sample_count > 3) ? 2 : 0;
    for (int i = steady_first + 1; i < residuals; i++) begin
      interval = residual_cycle[i] - residual_cycle[i-1];
      if (interval > slowest) begin
        slowest = interval;
      end
    end
    if (residuals > steady_first + 1) begin
      $display("  %s: %0d x %0d, %0d cycles, steady state %0.2f cycles per sample (slowest %0d)", name, width, height,
               cycle - start_cycle, real'(residual_cycle[residuals-1] - residual_cycle[steady_first]) / real'(residuals - 1 - steady_first),
               slowest);
    end
    pass = (errors == 0);
  endtask

  // Core reset in the middle of a group: every valid, ready and status
  // output is low one edge later, an orphan residual offered in the first
  // cycle after release is dropped with PROTOCOL_ERROR, and a group started
  // right after runs clean.
  task automatic run_reset(string directory, output bit pass);
    bit group_pass;
    int sink_setting;
    errors = 0;
    pass = 1'b0;
    if (!load_case({directory, "/workload_0.hex"})) begin
      return;
    end
    @(negedge core_clk);
    clear = 1'b1;
    @(negedge core_clk);
    clear = 1'b0;
    cfg_start = 1'b1;
    @(negedge core_clk);
    cfg_start = 1'b0;
    while (residuals < 40) begin
      @(negedge core_clk);
    end

    // Stall the sink until a sample waits, then the decoder until a context
    // waits, so that both valids are high when reset asserts. In this order
    // the queue still has room for the context.
    sink_setting = sink_ready_one_in;
    sink_ready_one_in = 1;
    repeat (8) @(negedge core_clk);
    hold_lanes = 1'b1;
    while (!smp_valid) begin
      @(negedge core_clk);
    end
    ctx_ready = 1'b0;
    while (!ctx_valid) begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b0;
    @(negedge core_clk);
    hold_lanes = 1'b0;
    ctx_ready = 1'b1;
    sink_ready_one_in = sink_setting;
    for (int i = 0; i < 6; i++) begin
      if (ctx_valid || res_ready || smp_valid || row_credit || row_out_valid || node_read ||
          cfg_busy || cfg_done || cfg_range_error || cfg_protocol_error) begin
        fail($sformatf("output high %0d cycles into reset", i + 1));
      end
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
    orphan = 1'b1;
    @(negedge core_clk);
    orphan = 1'b0;
    if (!res_ready || !res_valid) begin
      fail("no residual handshake in the first cycle after reset");
    end
    repeat (4) @(negedge core_clk);
    if (protocol_pulses != 1) begin
      fail($sformatf("%0d PROTOCOL_ERROR pulses for the orphan residual", protocol_pulses));
    end
    if (ctx_valid || smp_valid || cfg_busy) begin
      fail("tile active after reset without a start");
    end
    pass = (errors == 0);
    run_case("workload_0", directory, group_pass);
    pass = pass && group_pass;
  endtask

  // main

  initial begin
    string case_list;
    string directory;
    string name;
    int passed;
    int failed;
    bit pass;

    passed = 0;
    failed = 0;
    core_rst_n = 1'b0;
    cfg_start = 1'b0;
    ctx_ready = 1'b1;
    clear = 1'b0;
    orphan = 1'b0;
    hold_lanes = 1'b0;
    errors = 0;
    if (!$value$plusargs("cases=%s", case_list)) begin
      case_list = "workload_0";
    end
    if (!$value$plusargs("case_dir=%s", directory)) begin
      directory = "tests/cases";
    end
    if (!$value$plusargs("sink_ready_one_in=%d", sink_ready_one_in)) begin
      sink_ready_one_in = 1;
    end
    if (!$value$plusargs("feeder_latency=%d", feeder_latency)) begin
      feeder_latency = 3;
    end

    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge core_clk);

    name = "";
    for (int i = 0; i <= case_list.len(); i++) begin
      if (i == case_list.len() || case_list[i] == ",") begin
        if (name.len() != 0) begin
          if (name == "reset_mid_group") begin
            run_reset(directory, pass);
          end else begin
            run_case(name, directory, pass);
          end
          if (pass) begin
            passed++;
          end else begin
            failed++;
            $display("  %s: FAILED", name);
          end
        end
        name = "";
      end else begin
        name = {name, string'(case_list[i])};
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    exit((failed == 0 && passed != 0) ? 0 : 1);
  end

endmodule
