// Clock gate check of the survivor replay, bound beside every gate

module mrt_gate_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             reset_n,
  input logic [WIDTH-1:0] enable,
  input logic [WIDTH-1:0] load
);

  logic [WIDTH-1:0] wanted;
  bit               reported = 1'b0;
  int               i;

  // A gate opens in reset and on a load, and at no other time.
  assign wanted = load | {WIDTH{!reset_n}};

  // The bench moves its inputs just after the rising edge, so the falling
  // edge sees the enable that the gate's latch takes at the next one.
  always @(negedge clk) begin
    for (i = 0; i < WIDTH; i++) begin
      if (!reported && enable[i] !== wanted[i]) begin
        reported = 1'b1;
        if (!reset_n)
          $error("gate %0d is %b in reset", i, enable[i]);
        else if (load[i])
          $error("gate %0d is %b on a load", i, enable[i]);
        else
          $error("gate %0d is %b while its flops hold", i, enable[i]);
      end
    end
  end

endmodule

// tile
bind mrt_sample_queue mrt_gate_check u_gate_check (
  .clk(clk), .reset_n(rst_n), .enable(u_gate.enable), .load(push | (smp_valid & smp_ready))
);

bind mrt_predictor_bank mrt_gate_check u_prepare_check (
  .clk(clk), .reset_n(rst_n), .enable(u_prepare_gate.enable), .load(prepare)
);
bind mrt_predictor_bank mrt_gate_check u_finish_check (
  .clk(clk), .reset_n(rst_n), .enable(u_finish_gate.enable), .load(finish)
);
bind mrt_predictor_bank mrt_gate_check u_bank_check (
  .clk(clk), .reset_n(rst_n), .enable(u_bank_gate.enable), .load(load)
);

bind mrt_property_unit mrt_gate_check u_error_check (
  .clk(clk), .reset_n(rst_n), .enable(u_error_gate.enable), .load(load_errors)
);
bind mrt_property_unit mrt_gate_check u_property_check (
  .clk(clk), .reset_n(rst_n), .enable(u_property_gate.enable), .load(load)
);

bind mrt_reconstruct mrt_gate_check u_res_check (
  .clk(clk), .reset_n(rst_n), .enable(u_res_gate.enable), .load(res_capture)
);
bind mrt_reconstruct mrt_gate_check u_leaf_check (
  .clk(clk), .reset_n(rst_n), .enable(u_leaf_gate.enable), .load(leaf)
);
bind mrt_reconstruct mrt_gate_check u_base_check (
  .clk(clk), .reset_n(rst_n), .enable(u_base_gate.enable), .load(base_fire)
);
bind mrt_reconstruct mrt_gate_check u_carry_save_check (
  .clk(clk), .reset_n(rst_n), .enable(u_carry_save_gate.enable), .load(multiply_fire)
);
bind mrt_reconstruct mrt_gate_check u_sample_check (
  .clk(clk), .reset_n(rst_n), .enable(u_sample_gate.enable), .load(carry_save_valid)
);
bind mrt_reconstruct mrt_gate_check u_error_check (
  .clk(clk), .reset_n(rst_n), .enable(u_error_gate.enable), .load(sample_stage)
);

bind mrt_tile_control mrt_gate_check u_header_check (
  .clk(clk), .reset_n(rst_n), .enable(u_header_gate.enable), .load(start)
);

bind mrt_tree_walker mrt_gate_check u_root_check (
  .clk(clk), .reset_n(rst_n), .enable(u_root_gate.enable), .load(returning & loading_root)
);
bind mrt_tree_walker mrt_gate_check u_node_check (
  .clk(clk), .reset_n(rst_n), .enable(u_node_gate.enable), .load(returning & !loading_root)
);

// Stage k of the weighted predictor loads as stage k - 1 turns valid. The
// nine enables are listed for its latency of eight.
bind mrt_weighted_predictor mrt_gate_check #(.WIDTH(LAST + 1)) u_stage_check (
  .clk(core_clk), .reset_n(rst_n),
  .enable({g_gate[8].u_gate.enable, g_gate[7].u_gate.enable, g_gate[6].u_gate.enable,
           g_gate[5].u_gate.enable, g_gate[4].u_gate.enable, g_gate[3].u_gate.enable,
           g_gate[2].u_gate.enable, g_gate[1].u_gate.enable, g_gate[0].u_gate.enable}),
  .load({stage_valid[LAST-1:0], start})
);
bind mrt_weighted_predictor mrt_gate_check u_kept_check (
  .clk(core_clk), .reset_n(rst_n), .enable(u_kept_gate.enable),
  .load(q_mode | stage_valid[4] | stage_valid[6])
);

bind mrt_window_file mrt_gate_check u_row_in_check (
  .clk(clk), .reset_n(rst_n), .enable(u_row_in_gate.enable), .load(row_in_valid)
);

// The enables are listed for the six entries that the tile builds. Another
// depth fails the build, or the first load of an entry left out.
bind mrt_window_file mrt_gate_check #(.WIDTH(DEPTH)) u_entry_check (
  .clk(clk), .reset_n(rst_n),
  .enable({g_entry[5].u_gate.enable, g_entry[4].u_gate.enable, g_entry[3].u_gate.enable,
           g_entry[2].u_gate.enable, g_entry[1].u_gate.enable, g_entry[0].u_gate.enable}),
  .load(({DEPTH{fill}} & (DEPTH'(1) << fill_entry)) | ({DEPTH{writeback}} & (DEPTH'(1) << writeback_entry)))
);
bind mrt_window_file mrt_gate_check u_neighbour_check (
  .clk(clk), .reset_n(rst_n), .enable(u_neighbour_gate.enable), .load(read)
);
bind mrt_window_file mrt_gate_check u_row_out_check (
  .clk(clk), .reset_n(rst_n), .enable(u_row_out_gate.enable), .load(drain)
);

// top
bind mrt_cfg_bridge mrt_gate_check u_rsp_check (
  .clk(core_clk), .reset_n(core_reset_n), .enable(u_rsp_gate.enable), .load(bus_rsp_valid)
);

bind mrt_cfg_stage mrt_gate_check u_req_check (
  .clk(core_clk), .reset_n(core_reset_n), .enable(u_req_gate.enable), .load(west_req_valid)
);
bind mrt_cfg_stage mrt_gate_check u_rsp_check (
  .clk(core_clk), .reset_n(core_reset_n), .enable(u_rsp_gate.enable), .load(rsp_valid_d)
);

bind mrt_node_feeder mrt_gate_check u_hold_check (
  .clk(core_clk), .reset_n(core_reset_n), .enable(u_hold_gate.enable), .load(hold_load)
);

bind mrt_row_feeder mrt_gate_check u_writeback_check (
  .clk(core_clk), .reset_n(core_reset_n), .enable(u_writeback_gate.enable), .load(row_out_valid)
);
bind mrt_row_feeder mrt_gate_check u_read_check (
  .clk(core_clk), .reset_n(core_reset_n), .enable(u_read_gate.enable), .load(read_return_q)
);

bind mrt_slice mrt_gate_check u_access_check (
  .clk(core_clk), .reset_n(core_reset_n), .enable(u_access_gate.enable), .load(own_request)
);
bind mrt_slice mrt_gate_check u_header_check (
  .clk(core_clk), .reset_n(core_reset_n), .enable(u_header_gate.enable), .load(header_write)
);
bind mrt_slice mrt_gate_check u_rsp_check (
  .clk(core_clk), .reset_n(core_reset_n), .enable(u_rsp_gate.enable), .load(rsp_load)
);

bind mrt_ahb_slave mrt_gate_check u_phase_check (
  .clk(fab_clk), .reset_n(fab_rst_n), .enable(u_phase_gate.enable), .load(address_phase)
);
bind mrt_ahb_slave mrt_gate_check u_held_check (
  .clk(fab_clk), .reset_n(fab_rst_n), .enable(u_held_gate.enable), .load(launch)
);
bind mrt_ahb_slave mrt_gate_check u_rdata_check (
  .clk(fab_clk), .reset_n(fab_rst_n), .enable(u_rdata_gate.enable), .load(answer)
);
