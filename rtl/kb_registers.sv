module kb_registers
  import kb_pkg::*;
(
  input  logic         pclk,
  input  logic         apb_rst,
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_enable,

  // apb
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  // descriptor in the core
  output logic [3:0]   pass_number,
  output logic [31:0]  desc_n,
  output logic [31:0]  desc_s,
  output logic [2:0]   desc_p,
  output logic [3:0]   desc_pcount,
  output logic [15:0]  desc_chunk,
  output logic [ADDR_BITS-1:0] desc_key_base,
  output logic [ADDR_BITS-1:0] desc_alt_base,
  output logic [ADDR_BITS-1:0] desc_table_base,
  output logic [ADDR_BITS-1:0] desc_node_base,
  output logic [ADDR_BITS-1:0] desc_counter_base,
  output logic [31:0]  desc_min_x,
  output logic [31:0]  desc_min_y,
  output logic [31:0]  desc_min_z,
  output logic [7:0]   desc_scale_x,
  output logic [7:0]   desc_scale_y,
  output logic [7:0]   desc_scale_z,

  // pass control
  output logic         start,
  input  logic         pass_done,
  input  logic         hist_clear_done,
  input  logic         tree_error,
  input  logic         tree_root_valid,
  input  logic [63:0]  tree_root_ref,
  input  logic [191:0] tree_root_bounds,
  input  logic [15:0]  stray_count
);

  logic         req;
  logic         ack;
  logic         core_ready;
  logic         core_active;
  logic [3:0]   start_pass;
  logic [31:0]  held_n;
  logic [31:0]  held_s;
  logic [2:0]   held_p;
  logic [3:0]   held_pcount;
  logic [15:0]  held_chunk;
  logic [ADDR_BITS-1:0] held_key_base;
  logic [ADDR_BITS-1:0] held_alt_base;
  logic [ADDR_BITS-1:0] held_table_base;
  logic [ADDR_BITS-1:0] held_node_base;
  logic [ADDR_BITS-1:0] held_counter_base;
  logic [31:0]  held_min_x;
  logic [31:0]  held_min_y;
  logic [31:0]  held_min_z;
  logic [7:0]   held_scale_x;
  logic [7:0]   held_scale_y;
  logic [7:0]   held_scale_z;
  logic         result_error;
  logic         result_root_valid;
  logic [63:0]  result_root_ref;
  logic [191:0] result_root_bounds;
  logic [15:0]  result_stray;

  kb_apb_registers u_apb (
    .pclk               (pclk),
    .rst                (apb_rst),
    .test_enable        (test_enable),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr),
    .pwdata             (pwdata),
    .pstrb              (pstrb),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .irq                (irq),
    .req                (req),
    .ack                (ack),
    .core_ready         (core_ready),
    .core_active        (core_active),
    .start_pass         (start_pass),
    .held_n             (held_n),
    .held_s             (held_s),
    .held_p             (held_p),
    .held_pcount        (held_pcount),
    .held_chunk         (held_chunk),
    .held_key_base      (held_key_base),
    .held_alt_base      (held_alt_base),
    .held_table_base    (held_table_base),
    .held_node_base     (held_node_base),
    .held_counter_base  (held_counter_base),
    .held_min_x         (held_min_x),
    .held_min_y         (held_min_y),
    .held_min_z         (held_min_z),
    .held_scale_x       (held_scale_x),
    .held_scale_y       (held_scale_y),
    .held_scale_z       (held_scale_z),
    .result_error       (result_error),
    .result_root_valid  (result_root_valid),
    .result_root_ref    (result_root_ref),
    .result_root_bounds (result_root_bounds),
    .result_stray       (result_stray)
  );

  kb_core_control u_core (
    .clk                (clk),
    .rst                (core_rst),
    .test_enable        (test_enable),
    .req                (req),
    .ack                (ack),
    .core_ready         (core_ready),
    .core_active        (core_active),
    .start_pass         (start_pass),
    .held_n             (held_n),
    .held_s             (held_s),
    .held_p             (held_p),
    .held_pcount        (held_pcount),
    .held_chunk         (held_chunk),
    .held_key_base      (held_key_base),
    .held_alt_base      (held_alt_base),
    .held_table_base    (held_table_base),
    .held_node_base     (held_node_base),
    .held_counter_base  (held_counter_base),
    .held_min_x         (held_min_x),
    .held_min_y         (held_min_y),
    .held_min_z         (held_min_z),
    .held_scale_x       (held_scale_x),
    .held_scale_y       (held_scale_y),
    .held_scale_z       (held_scale_z),
    .pass_number        (pass_number),
    .desc_n             (desc_n),
    .desc_s             (desc_s),
    .desc_p             (desc_p),
    .desc_pcount        (desc_pcount),
    .desc_chunk         (desc_chunk),
    .desc_key_base      (desc_key_base),
    .desc_alt_base      (desc_alt_base),
    .desc_table_base    (desc_table_base),
    .desc_node_base     (desc_node_base),
    .desc_counter_base  (desc_counter_base),
    .desc_min_x         (desc_min_x),
    .desc_min_y         (desc_min_y),
    .desc_min_z         (desc_min_z),
    .desc_scale_x       (desc_scale_x),
    .desc_scale_y       (desc_scale_y),
    .desc_scale_z       (desc_scale_z),
    .start              (start),
    .pass_done          (pass_done),
    .hist_clear_done    (hist_clear_done),
    .tree_error         (tree_error),
    .tree_root_valid    (tree_root_valid),
    .tree_root_ref      (tree_root_ref),
    .tree_root_bounds   (tree_root_bounds),
    .stray_count        (stray_count),
    .result_error       (result_error),
    .result_root_valid  (result_root_valid),
    .result_root_ref    (result_root_ref),
    .result_root_bounds (result_root_bounds),
    .result_stray       (result_stray)
  );

endmodule
