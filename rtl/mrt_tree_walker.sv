// Meta-adaptive tree walk. The root word sits in a register from the start
// of the group, so level 1 is decided in the cycle after the properties and
// its child index goes straight to the node port. Every deeper level takes
// four cycles: the SRAM read, the word's capture, the compare, and a cycle
// of margin before the next index or the leaf is registered. A root that is
// a leaf is read back as node 0 and so takes exactly as long as a depth-1 tree.
module mrt_tree_walker
  import mrt_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     root_load,
  output logic                     root_ready,
  input  logic                     start,
  input  logic [16*PROPERTY_W-1:0] properties,

  output logic                     node_read,
  output logic [7:0]               node_addr,
  input  logic [NODE_W-1:0]        node_data,

  output logic                     leaf,
  output logic [7:0]               leaf_context,
  output logic [3:0]               leaf_predictor,
  output logic [15:0]              leaf_multiplier_m1,
  output logic [31:0]              leaf_offset
);

  function automatic logic [7:0] child(logic [NODE_W-1:0] word, logic [16*PROPERTY_W-1:0] values);
    logic signed [PROPERTY_W-1:0] value;
    logic signed [31:0]           split;
    value = values[word[59:56]*PROPERTY_W +: PROPERTY_W];
    split = word[31:0];
    return (32'(value) > split) ? word[55:48] : word[55:48] + 1'b1;
  endfunction

  logic [NODE_W-1:0] root_word;
  logic [NODE_W-1:0] node_word;
  logic              loading_root;
  logic              root_compare;
  logic              returning;
  logic              compare;
  logic              margin;
  logic              node_is_leaf;
  logic [7:0]        next_index;
  logic [7:0]        root_child;

  assign root_child = root_word[63] ? 8'd0 : child(root_word, properties);

  // phases and the node port

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_read <= 1'b0;
      node_addr <= '0;
      loading_root <= 1'b0;
      root_ready <= 1'b0;
      root_compare <= 1'b0;
      returning <= 1'b0;
      compare <= 1'b0;
      margin <= 1'b0;
      node_is_leaf <= 1'b0;
      next_index <= '0;
    end else begin
      node_read <= 1'b0;
      root_compare <= start;
      returning <= node_read;
      compare <= returning && !loading_root;
      margin <= compare;

      if (root_load) begin
        node_read <= 1'b1;
        node_addr <= '0;
        loading_root <= 1'b1;
        root_ready <= 1'b0;
      end

      if (returning && loading_root) begin
        loading_root <= 1'b0;
        root_ready <= 1'b1;
      end

      if (root_compare) begin
        node_read <= 1'b1;
        node_addr <= root_child;
      end

      if (compare) begin
        node_is_leaf <= node_word[63];
        next_index <= child(node_word, properties);
      end

      if (margin && !node_is_leaf) begin
        node_read <= 1'b1;
        node_addr <= next_index;
      end
    end
  end

  // node words

  logic root_clk;
  logic node_clk;

  mrt_clock_gate u_root_gate (
    .clk(clk),
    .enable((returning & loading_root) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(root_clk)
  );

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      root_word <= '0;
    end else begin
      root_word <= node_data;
    end
  end

  mrt_clock_gate u_node_gate (
    .clk(clk),
    .enable((returning & !loading_root) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(node_clk)
  );

  always_ff @(posedge node_clk) begin
    if (!rst_n) begin
      node_word <= '0;
    end else begin
      node_word <= node_data;
    end
  end

  // leaf fields stay in the node register until the next sample's first read returns
  assign leaf = margin & node_is_leaf;
  assign leaf_context = node_word[55:48];
  assign leaf_predictor = node_word[59:56];
  assign leaf_multiplier_m1 = node_word[47:32];
  assign leaf_offset = node_word[31:0];

endmodule
