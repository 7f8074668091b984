`timescale 1ns/1ps

module isolation_monitor;

  import kb_pkg::*;

  // The enables decode the registered pass kind, which changes during SETUP ahead of pass_start, so an isolated input
  // changes once at the boundary (to 0, or back from 0) and holds from then on. The window opens two cycles after
  // pass_start and leaves that change out. The first sector of a pass reaches the units two cycles after pass_start,
  // so the window still covers every sector.
  localparam int SETTLE_CYCLES = 2;

  localparam int ENCODE_PORTS = 12;
  localparam int TREE_PORTS = 13;

  typedef logic [255:0] port_value_t;

  // watched inputs, clk and rst aside
  localparam string ENCODE_NAMES[ENCODE_PORTS] = '{
    "enc_valid", "enc_data", "enc_mask", "enc_index", "desc_min_x", "desc_min_y", "desc_min_z", "desc_scale_x",
    "desc_scale_y", "desc_scale_z", "desc_key_base", "desc_p"
  };

  localparam string TREE_NAMES[TREE_PORTS] = '{
    "pass_start", "pass_active", "pass_kind", "desc_node_base", "desc_counter_base", "desc_chunk", "lane_free",
    "prim_valid", "prim_data", "prim_last", "fret_valid", "fret_data", "tree_req_ready"
  };

  function automatic void read_encode(output port_value_t value[ENCODE_PORTS], output int width[ENCODE_PORTS]);
    value[0] = port_value_t'(kookaburra_tb.dut.u_encode.enc_valid);
    value[1] = port_value_t'(kookaburra_tb.dut.u_encode.enc_data);
    value[2] = port_value_t'(kookaburra_tb.dut.u_encode.enc_mask);
    value[3] = port_value_t'(kookaburra_tb.dut.u_encode.enc_index);
    value[4] = port_value_t'(kookaburra_tb.dut.u_encode.desc_min_x);
    value[5] = port_value_t'(kookaburra_tb.dut.u_encode.desc_min_y);
    value[6] = port_value_t'(kookaburra_tb.dut.u_encode.desc_min_z);
    value[7] = port_value_t'(kookaburra_tb.dut.u_encode.desc_scale_x);
    value[8] = port_value_t'(kookaburra_tb.dut.u_encode.desc_scale_y);
    value[9] = port_value_t'(kookaburra_tb.dut.u_encode.desc_scale_z);
    value[10] = port_value_t'(kookaburra_tb.dut.u_encode.desc_key_base);
    value[11] = port_value_t'(kookaburra_tb.dut.u_encode.desc_p);
    width[0] = $bits(kookaburra_tb.dut.u_encode.enc_valid);
    width[1] = $bits(kookaburra_tb.dut.u_encode.enc_data);
    width[2] = $bits(kookaburra_tb.dut.u_encode.enc_mask);
    width[3] = $bits(kookaburra_tb.dut.u_encode.enc_index);
    width[4] = $bits(kookaburra_tb.dut.u_encode.desc_min_x);
    width[5] = $bits(kookaburra_tb.dut.u_encode.desc_min_y);
    width[6] = $bits(kookaburra_tb.dut.u_encode.desc_min_z);
    width[7] = $bits(kookaburra_tb.dut.u_encode.desc_scale_x);
    width[8] = $bits(kookaburra_tb.dut.u_encode.desc_scale_y);
    width[9] = $bits(kookaburra_tb.dut.u_encode.desc_scale_z);
    width[10] = $bits(kookaburra_tb.dut.u_encode.desc_key_base);
    width[11] = $bits(kookaburra_tb.dut.u_encode.desc_p);
  endfunction

  function automatic void read_tree(output port_value_t value[TREE_PORTS], output int width[TREE_PORTS]);
    value[0] = port_value_t'(kookaburra_tb.dut.u_tree.pass_start);
    value[1] = port_value_t'(kookaburra_tb.dut.u_tree.pass_active);
    value[2] = port_value_t'(kookaburra_tb.dut.u_tree.pass_kind);
    value[3] = port_value_t'(kookaburra_tb.dut.u_tree.desc_node_base);
    value[4] = port_value_t'(kookaburra_tb.dut.u_tree.desc_counter_base);
    value[5] = port_value_t'(kookaburra_tb.dut.u_tree.desc_chunk);
    value[6] = port_value_t'(kookaburra_tb.dut.u_tree.lane_free);
    value[7] = port_value_t'(kookaburra_tb.dut.u_tree.prim_valid);
    value[8] = port_value_t'(kookaburra_tb.dut.u_tree.prim_data);
    value[9] = port_value_t'(kookaburra_tb.dut.u_tree.prim_last);
    value[10] = port_value_t'(kookaburra_tb.dut.u_tree.fret_valid);
    value[11] = port_value_t'(kookaburra_tb.dut.u_tree.fret_data);
    value[12] = port_value_t'(kookaburra_tb.dut.u_tree.tree_req_ready);
    width[0] = $bits(kookaburra_tb.dut.u_tree.pass_start);
    width[1] = $bits(kookaburra_tb.dut.u_tree.pass_active);
    width[2] = $bits(kookaburra_tb.dut.u_tree.pass_kind);
    width[3] = $bits(kookaburra_tb.dut.u_tree.desc_node_base);
    width[4] = $bits(kookaburra_tb.dut.u_tree.desc_counter_base);
    width[5] = $bits(kookaburra_tb.dut.u_tree.desc_chunk);
    width[6] = $bits(kookaburra_tb.dut.u_tree.lane_free);
    width[7] = $bits(kookaburra_tb.dut.u_tree.prim_valid);
    width[8] = $bits(kookaburra_tb.dut.u_tree.prim_data);
    width[9] = $bits(kookaburra_tb.dut.u_tree.prim_last);
    width[10] = $bits(kookaburra_tb.dut.u_tree.fret_valid);
    width[11] = $bits(kookaburra_tb.dut.u_tree.fret_data);
    width[12] = $bits(kookaburra_tb.dut.u_tree.tree_req_ready);
  endfunction

  // pass tracking
  // Pass boundaries come from ingress, which drives them, so an isolated copy at a unit never moves the window.
  bit in_pass = 1'b0;
  logic [1:0] kind = KIND_ENCODE;
  int pass_cycle = 0;
  bit window_open = 1'b0;
  int passes_seen[3] = '{3{0}};
  longint cycles_watched[3] = '{3{0}};

  // changes by foreign pass kind
  port_value_t encode_now[ENCODE_PORTS];
  port_value_t encode_last[ENCODE_PORTS];
  int encode_width[ENCODE_PORTS];
  longint encode_changes[ENCODE_PORTS][3];
  port_value_t tree_now[TREE_PORTS];
  port_value_t tree_last[TREE_PORTS];
  int tree_width[TREE_PORTS];
  longint tree_changes[TREE_PORTS][3];

  initial begin
    foreach (encode_changes[port, pass]) encode_changes[port][pass] = 0;
    foreach (tree_changes[port, pass]) tree_changes[port][pass] = 0;
  end

  // Each edge compares the cycle that ends there with the one before it.
  always @(posedge kookaburra_tb.clk) begin
    read_encode(encode_now, encode_width);
    read_tree(tree_now, tree_width);

    if (kookaburra_tb.dut.u_ingress.pass_start === 1'b1) begin
      in_pass = 1'b1;
      kind = kookaburra_tb.dut.u_ingress.pass_kind;
      pass_cycle = 0;
      window_open = 1'b0;
    end
    else if (in_pass) begin
      pass_cycle++;
    end
    if (kookaburra_tb.dut.u_ingress.pass_active !== 1'b1) in_pass = 1'b0;

    if (in_pass && pass_cycle >= SETTLE_CYCLES && kind <= KIND_TREE) begin
      if (!window_open) passes_seen[kind]++;
      window_open = 1'b1;
      cycles_watched[kind]++;
      if (kind != KIND_ENCODE) begin
        foreach (encode_now[port]) begin
          if (encode_now[port] !== encode_last[port]) encode_changes[port][kind]++;
        end
      end
      if (kind != KIND_TREE) begin
        foreach (tree_now[port]) begin
          if (tree_now[port] !== tree_last[port]) tree_changes[port][kind]++;
        end
      end
    end

    encode_last = encode_now;
    tree_last = tree_now;
  end

  // verdict
  final begin
    longint encode_total;
    longint tree_total;
    bit passed;

    encode_total = 0;
    tree_total = 0;

    $display("passes watched: encode %0d, sort %0d, tree %0d", passes_seen[KIND_ENCODE], passes_seen[KIND_SORT],
             passes_seen[KIND_TREE]);
    $display("cycles watched: encode %0d, sort %0d, tree %0d", cycles_watched[KIND_ENCODE], cycles_watched[KIND_SORT],
             cycles_watched[KIND_TREE]);

    foreach (ENCODE_NAMES[port]) begin
      $display("port u_encode.%s bits %0d changes in sort %0d, in tree %0d", ENCODE_NAMES[port], encode_width[port],
               encode_changes[port][KIND_SORT], encode_changes[port][KIND_TREE]);
      encode_total += encode_changes[port][KIND_SORT] + encode_changes[port][KIND_TREE];
    end
    foreach (TREE_NAMES[port]) begin
      $display("port u_tree.%s bits %0d changes in sort %0d, in encode %0d", TREE_NAMES[port], tree_width[port],
               tree_changes[port][KIND_SORT], tree_changes[port][KIND_ENCODE]);
      tree_total += tree_changes[port][KIND_SORT] + tree_changes[port][KIND_ENCODE];
    end
    $display("FIGURE isolation_encode_changes %0d", encode_total);
    $display("FIGURE isolation_tree_changes %0d", tree_total);

    passed = encode_total == 0 && tree_total == 0;
    foreach (passes_seen[pass]) begin
      if (passes_seen[pass] == 0) passed = 1'b0;
    end
    if (passed) begin
      $display("ISOLATION PASS");
    end
    else begin
      $display("ISOLATION FAIL");
      $error("inputs of u_encode or u_tree changed in a foreign pass, or a pass kind was never watched");
    end
  end

endmodule
