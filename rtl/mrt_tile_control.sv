// Group sequencing and window bookkeeping. We number the column words of a
// group as slots in raster order and give slot s the window entry s mod
// WINDOW_DEPTH, so every pointer below is a slot count with its entry beside
// it. A sample is read once the words it needs have arrived, the old word of
// column x-1 is replaced right after that read, and written-back words drain
// in slot order, each freeing its entry for a new credit.
module mrt_tile_control
  import mrt_pkg::*;
#(
  parameter int WINDOW_DEPTH = 8,
  localparam int ENTRY_W = $clog2(WINDOW_DEPTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   cfg_start,
  input  logic [7:0]             cfg_width_m1,
  input  logic [7:0]             cfg_height_m1,
  input  logic [15:0]            cfg_channel,
  input  logic [19:0]            cfg_stream,
  input  logic [WP_PARAMS_W-1:0] cfg_wp,
  output logic                   busy,
  output logic                   done,
  output logic [15:0]            channel,
  output logic [19:0]            stream,
  output logic [WP_PARAMS_W-1:0] wp_params,

  output logic                   root_load,
  input  logic                   root_ready,
  output logic                   walk_start,
  output logic                   property_load,

  output logic                   read,
  output logic [ENTRY_W-1:0]     nw_entry,
  output logic [ENTRY_W-1:0]     n_entry,
  output logic [ENTRY_W-1:0]     ne_entry,
  output logic [ENTRY_W-1:0]     nee_entry,
  input  logic                   fill,
  output logic [ENTRY_W-1:0]     fill_entry,
  output logic                   writeback,
  output logic [ENTRY_W-1:0]     writeback_entry,
  output logic                   writeback_last_col,
  output logic                   writeback_first_row,
  output logic                   drain,
  output logic [ENTRY_W-1:0]     drain_entry,
  output logic                   credit,

  output logic                   first_col,
  output logic                   second_col,
  output logic                   last_col,
  output logic                   nee_inside,
  output logic                   first_row,
  output logic                   nn_inside,
  output logic                   n_from_w,
  output logic                   n_from_ww,
  output logic                   ne_from_w,
  output logic                   ne_from_ww,
  output logic                   nee_from_w,
  output logic                   nee_from_ww,
  output logic                   nn_from_ww,
  output logic                   nn_from_back4,

  output logic [7:0]             sample_x,
  output logic [7:0]             sample_y,
  output logic                   sample_first_col,
  output logic                   sample_last,
  input  logic                   sample_stage,
  input  logic                   last_taken
);

  localparam int SLOT_W = 17;
  localparam int LIVE_W = $clog2(WINDOW_DEPTH + 1);
  localparam logic [ENTRY_W-1:0] LAST_ENTRY = ENTRY_W'(WINDOW_DEPTH - 1);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    SIZE,
    ROOT,
    READ,
    PROP,
    BACK,
    FINISH
  } state_t;

  function automatic logic [ENTRY_W-1:0] next_entry(logic [ENTRY_W-1:0] entry);
    return (entry == LAST_ENTRY) ? '0 : entry + 1'b1;
  endfunction

  state_t state;

  // group header

  logic       header_clk;
  logic [7:0] width_m1;
  logic [7:0] height_m1;
  logic       start;

  assign start = cfg_start & (state == IDLE);

  mrt_clock_gate u_header_gate (
    .clk(clk),
    .enable(start | !rst_n),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (!rst_n) begin
      width_m1 <= '0;
      height_m1 <= '0;
      channel <= '0;
      stream <= '0;
      wp_params <= '0;
    end else begin
      width_m1 <= cfg_width_m1;
      height_m1 <= cfg_height_m1;
      channel <= cfg_channel;
      stream <= cfg_stream;
      wp_params <= cfg_wp;
    end
  end

  // group sizes in slots

  logic [SLOT_W-1:0] width_slots;
  logic [SLOT_W-1:0] writeback_slots;
  logic [SLOT_W-1:0] total_slots;

  assign width_slots = SLOT_W'(width_m1) + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_slots <= '0;
      total_slots <= '0;
    end else begin
      if (state == SETUP) begin
        writeback_slots <= SLOT_W'(height_m1) * width_slots;
      end
      if (state == SIZE) begin
        total_slots <= (height_m1 == '0) ? '0 : writeback_slots + width_slots;
      end
    end
  end

  // Upper neighbours that are the previous sample or the one before come
  // from the reconstruct unit's history registers, since their words cannot
  // have made the trip through the row SRAM yet.
  assign n_from_w = (width_m1 == 8'd0);
  assign n_from_ww = (width_m1 == 8'd1);
  assign ne_from_w = (width_m1 == 8'd1);
  assign ne_from_ww = (width_m1 == 8'd2);
  assign nee_from_w = (width_m1 == 8'd2);
  assign nee_from_ww = (width_m1 == 8'd3);
  assign nn_from_ww = (width_m1 == 8'd0);
  assign nn_from_back4 = (width_m1 == 8'd1);

  // position of the next sample to read

  logic [7:0]        x;
  logic [7:0]        y;
  logic [SLOT_W-1:0] slot;
  logic [8:0]        x_plus_2;

  assign x_plus_2 = {1'b0, x} + 9'd2;

  // The edge flags are registered from the position every cycle. They are
  // one cycle stale after a read, which is harmless since the next read is
  // at least a dozen cycles later, and they keep the compares out of the
  // read cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_col <= 1'b0;
      second_col <= 1'b0;
      last_col <= 1'b0;
      nee_inside <= 1'b0;
      first_row <= 1'b0;
      nn_inside <= 1'b0;
    end else begin
      first_col <= (x == '0);
      second_col <= (x == 8'd1);
      last_col <= (x == width_m1);
      nee_inside <= (x_plus_2 <= {1'b0, width_m1});
      first_row <= (y == '0);
      nn_inside <= (y > 8'd1);
    end
  end

  // window pointers

  logic [SLOT_W-1:0]       alloc_count;
  logic [ENTRY_W-1:0]      alloc_entry;
  logic [SLOT_W-1:0]       fill_count;
  logic [SLOT_W-1:0]       release_count;
  logic [ENTRY_W-1:0]      release_entry;
  logic [LIVE_W-1:0]       live_count;
  logic [WINDOW_DEPTH-1:0] written;
  logic                    credit_phase;
  logic                    window_active;
  logic [SLOT_W-1:0]       usable_count;
  logic [3:0]              ahead;

  logic alloc_fire;
  logic drain_fire;
  logic pass_fire;
  logic release_fire;
  logic in_writeback_rows;

  assign alloc_fire = window_active && (alloc_count != total_slots) && (live_count != LIVE_W'(WINDOW_DEPTH));
  assign in_writeback_rows = (release_count < writeback_slots);
  assign drain_fire = window_active && in_writeback_rows && written[release_entry] && !read;
  assign pass_fire = window_active && !in_writeback_rows && (release_count != alloc_count) && (release_count + SLOT_W'(2) <= slot);
  assign release_fire = drain_fire | pass_fire;

  // Slots up to usable_count hold their word, or are allocated for a row 0
  // word. ahead[k] means the slot k-1 places after the next sample's own is
  // usable. Both lag by up to two cycles, which only delays a read.
  logic signed [SLOT_W:0] slot_distance;

  assign slot_distance = $signed({1'b0, usable_count}) - $signed({1'b0, slot});

  logic [3:0] ahead_next;

  for (genvar k = 0; k < 4; k++) begin : g_ahead
    assign ahead_next[k] = rst_n && (slot_distance >= (SLOT_W + 1)'(k));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      usable_count <= '0;
    end else begin
      usable_count <= (alloc_count < fill_count) ? alloc_count : fill_count;
    end
  end

  always_ff @(posedge clk) begin
    ahead <= ahead_next;
  end

  // words the next sample needs

  logic       need_any;
  logic [1:0] need_level;

  always_comb begin
    need_any = 1'b0;
    need_level = 2'd0;
    if (height_m1 != '0) begin
      if (first_row) begin
        need_any = !first_col;
      end else if (nee_inside && (width_m1 >= 8'd4)) begin
        need_any = 1'b1;
        need_level = 2'd3;
      end else if (!last_col && (width_m1 >= 8'd3)) begin
        need_any = 1'b1;
        need_level = 2'd2;
      end else if (width_m1 >= 8'd2) begin
        need_any = 1'b1;
        need_level = 2'd1;
      end else begin
        need_any = !first_col;
      end
    end
  end

  // sample in flight, registered at its read

  logic               sample_first_row;
  logic               sample_last_col;
  logic               sample_writeback_row;
  logic [ENTRY_W-1:0] sample_nw_entry;
  logic [ENTRY_W-1:0] sample_n_entry;

  // last column write-back

  logic               last_pending;
  logic               last_pending_next;
  logic               last_set;
  logic [ENTRY_W-1:0] last_entry;
  logic               last_first_row;
  logic               last_fire;

  assign last_fire = last_pending & ahead[0];
  assign last_set = (state == BACK) && sample_stage && sample_last_col && sample_writeback_row;

  always_comb begin
    last_pending_next = last_pending;
    if (!rst_n || start) begin
      last_pending_next = 1'b0;
    end else if (last_set) begin
      last_pending_next = 1'b1;
    end else if (last_fire) begin
      last_pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    last_pending <= last_pending_next;
  end

  // read

  logic   words_ready;
  logic   words_ready_next;
  state_t state_next;

  assign words_ready_next = rst_n && (!need_any || ahead[need_level]);

  always_ff @(posedge clk) begin
    words_ready <= words_ready_next;
  end

  // The read strobe fans out to the 128-bit port 0 select, so we register
  // it, computed from the next values of exactly the registers it would
  // otherwise be decoded from.
  always_ff @(posedge clk) begin
    read <= (state_next == READ) && words_ready_next && (!last_pending_next || ahead_next[0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_x <= '0;
      sample_y <= '0;
      sample_first_col <= 1'b0;
      sample_first_row <= 1'b0;
      sample_last_col <= 1'b0;
      sample_writeback_row <= 1'b0;
      sample_last <= 1'b0;
      sample_nw_entry <= '0;
      sample_n_entry <= '0;
    end else if (read) begin
      sample_x <= x;
      sample_y <= y;
      sample_first_col <= first_col;
      sample_first_row <= first_row;
      sample_last_col <= last_col;
      sample_writeback_row <= (y != height_m1);
      sample_last <= last_col && (y == height_m1);
      sample_nw_entry <= nw_entry;
      sample_n_entry <= n_entry;
    end
  end

  // port B: column x-1 right after the read, the last column after its errors

  logic prop_writeback;

  assign prop_writeback = (state == PROP) && !sample_first_col && sample_writeback_row;
  assign writeback = prop_writeback | last_fire;
  assign writeback_entry = last_fire ? last_entry : sample_nw_entry;
  assign writeback_last_col = last_fire;
  assign writeback_first_row = last_fire ? last_first_row : sample_first_row;

  // port 0 drains when the sample read leaves it free
  assign drain = drain_fire;
  assign drain_entry = release_entry;

  // sequencing

  logic last_taken_seen;
  logic rows_complete;

  assign rows_complete = ((total_slots == '0) || (fill_count == total_slots)) && !in_writeback_rows && !last_pending;
  assign root_load = (state == SETUP);
  assign walk_start = (state == PROP);
  assign property_load = (state == PROP);

  logic finish;

  assign finish = (last_taken_seen || last_taken) && rows_complete;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = SETUP;
        end
      end
      SETUP: begin
        state_next = SIZE;
      end
      SIZE: begin
        state_next = ROOT;
      end
      ROOT: begin
        if (root_ready) begin
          state_next = READ;
        end
      end
      READ: begin
        if (read) begin
          state_next = PROP;
        end
      end
      PROP: begin
        state_next = BACK;
      end
      BACK: begin
        if (sample_stage) begin
          state_next = sample_last ? FINISH : READ;
        end
      end
      FINISH: begin
        if (finish) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (!rst_n) begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      last_taken_seen <= 1'b0;
    end else begin
      done <= (state == FINISH) && finish;
      if (start) begin
        busy <= 1'b1;
        last_taken_seen <= 1'b0;
      end else if (last_taken) begin
        last_taken_seen <= 1'b1;
      end
      if ((state == FINISH) && finish) begin
        busy <= 1'b0;
      end
    end
  end

  // counters

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      x <= '0;
      y <= '0;
      slot <= '0;
      nw_entry <= LAST_ENTRY;
      n_entry <= '0;
      ne_entry <= next_entry('0);
      nee_entry <= next_entry(next_entry('0));
      alloc_count <= '0;
      alloc_entry <= '0;
      fill_count <= '0;
      fill_entry <= '0;
      release_count <= '0;
      release_entry <= '0;
      live_count <= '0;
      written <= '0;
      credit_phase <= 1'b0;
      window_active <= 1'b0;
      credit <= 1'b0;
      last_entry <= '0;
      last_first_row <= 1'b0;
    end else begin
      if (state == SIZE) begin
        window_active <= 1'b1;
        fill_count <= width_slots;
      end
      if (done) begin
        window_active <= 1'b0;
      end

      // read
      if (read) begin
        slot <= slot + 1'b1;
        if (last_col) begin
          x <= '0;
          y <= y + 1'b1;
        end else begin
          x <= x + 1'b1;
        end
        nw_entry <= next_entry(nw_entry);
        n_entry <= next_entry(n_entry);
        ne_entry <= next_entry(ne_entry);
        nee_entry <= next_entry(nee_entry);
      end

      // allocation, with a credit for every slot past row 0
      credit <= alloc_fire && credit_phase;
      if (alloc_fire) begin
        alloc_count <= alloc_count + 1'b1;
        alloc_entry <= next_entry(alloc_entry);
        if (!credit_phase && (alloc_count == SLOT_W'(width_m1))) begin
          credit_phase <= 1'b1;
          fill_entry <= next_entry(alloc_entry);
        end
      end

      // port A
      if (fill) begin
        fill_count <= fill_count + 1'b1;
        fill_entry <= next_entry(fill_entry);
      end

      // release
      if (release_fire) begin
        release_count <= release_count + 1'b1;
        release_entry <= next_entry(release_entry);
      end
      live_count <= live_count + LIVE_W'(alloc_fire) - LIVE_W'(release_fire);

      for (int e = 0; e < WINDOW_DEPTH; e++) begin
        if (writeback && (writeback_entry == ENTRY_W'(e))) begin
          written[e] <= 1'b1;
        end else if (drain_fire && (release_entry == ENTRY_W'(e))) begin
          written[e] <= 1'b0;
        end
      end

      // last column of a row that is written back
      if (last_set) begin
        last_entry <= sample_n_entry;
        last_first_row <= sample_first_row;
      end
    end
  end

endmodule
