module kookaburra
  import kb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // read return (west)
  input  logic         rr_valid,
  output logic         rr_ready,
  input  logic [255:0] rr_data,
  input  logic         rr_atomic,

  // request lanes (east)
  output logic         st0_valid,
  input  logic         st0_ready,
  output logic [111:0] st0_req,
  output logic         st1_valid,
  input  logic         st1_ready,
  output logic [111:0] st1_req,
  output logic         st2_valid,
  input  logic         st2_ready,
  output logic [111:0] st2_req,
  output logic         st3_valid,
  input  logic         st3_ready,
  output logic [111:0] st3_req,

  // apb (south)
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

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  // the chains are stitched after placement, so the RTL leaves scan_in open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // resets
  logic core_rst;
  logic apb_rst;

  kb_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  kb_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  assign scan_out = 8'b0;

  // descriptor and pass control
  logic [3:0]   pass_number;
  logic [31:0]  desc_n;
  logic [31:0]  desc_s;
  logic [2:0]   desc_p;
  logic [3:0]   desc_pcount;
  logic [15:0]  desc_chunk;
  logic [ADDR_BITS-1:0] desc_key_base;
  logic [ADDR_BITS-1:0] desc_alt_base;
  logic [ADDR_BITS-1:0] desc_table_base;
  logic [ADDR_BITS-1:0] desc_node_base;
  logic [ADDR_BITS-1:0] desc_counter_base;
  logic [31:0]  desc_min_x;
  logic [31:0]  desc_min_y;
  logic [31:0]  desc_min_z;
  logic [7:0]   desc_scale_x;
  logic [7:0]   desc_scale_y;
  logic [7:0]   desc_scale_z;
  logic         start;
  logic         pass_active;
  logic [1:0]   pass_kind;
  logic         pass_start;
  logic         keys_in_done;
  logic         pass_done;

  // unit links
  logic         enc_valid;
  logic [255:0] enc_data;
  logic [1:0]   enc_mask;
  logic [31:0]  enc_index;
  logic         tbl_valid;
  logic [RADIX_BITS-1:0] tbl_bin;
  logic [255:0] tbl_data;
  logic         key_valid;
  logic [255:0] key_data;
  logic [3:0]   key_mask;
  logic         prim_valid;
  logic [255:0] prim_data;
  logic         prim_last;
  logic         prim_ready;
  logic         fret_valid;
  logic [63:0]  fret_data;
  logic [15:0]  stray_count;
  logic         encode_inputs_enable;
  logic         tree_inputs_enable;

  logic [1:0]   enc_req_valid;
  logic [1:0][REQ_BITS-1:0] enc_req;
  logic [1:0]   enc_ev_valid;
  logic [1:0][7:0] enc_ev_bin;
  logic [3:0]   sc_req_valid;
  logic [3:0][REQ_BITS-1:0] sc_req;
  logic [3:0]   sc_ev_valid;
  logic [3:0][7:0] sc_ev_bin;
  logic         scatter_active;

  logic [3:0]   ev_valid;
  logic [3:0][7:0] ev_bin;
  logic [LANES-1:0] hist_req_valid;
  logic [LANES-1:0][REQ_BITS-1:0] hist_req;
  logic [LANES-1:0] hist_req_ready;
  logic         hist_stall;
  logic         hist_busy;
  logic         hist_clear_done;
  logic         hist_zeroing;
  logic         histogram_active;

  logic [LANES-1:0] tree_req_valid;
  logic [LANES-1:0][REQ_BITS-1:0] tree_req;
  logic [LANES-1:0] tree_req_ready;
  logic         tree_busy;
  logic         fadd_outstanding;
  logic         root_valid;
  logic [63:0]  root_ref;
  logic [191:0] root_bounds;
  logic         tree_error;

  logic [LANES-1:0] dp_valid;
  logic [LANES-1:0][REQ_BITS-1:0] dp_req;
  logic [LANES-1:0] st_valid;
  logic [LANES-1:0][REQ_BITS-1:0] st_req;
  logic [LANES-1:0] st_ready;
  logic [LANES-1:0][3:0] lane_free;
  logic         lanes_empty;

  // registers and crossings
  kb_registers u_registers (
    .pclk              (pclk),
    .apb_rst           (apb_rst),
    .clk               (clk),
    .core_rst          (core_rst),
    .test_enable       (scan_en),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .pstrb             (pstrb),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .irq               (irq),
    .pass_number       (pass_number),
    .desc_n            (desc_n),
    .desc_s            (desc_s),
    .desc_p            (desc_p),
    .desc_pcount       (desc_pcount),
    .desc_chunk        (desc_chunk),
    .desc_key_base     (desc_key_base),
    .desc_alt_base     (desc_alt_base),
    .desc_table_base   (desc_table_base),
    .desc_node_base    (desc_node_base),
    .desc_counter_base (desc_counter_base),
    .desc_min_x        (desc_min_x),
    .desc_min_y        (desc_min_y),
    .desc_min_z        (desc_min_z),
    .desc_scale_x      (desc_scale_x),
    .desc_scale_y      (desc_scale_y),
    .desc_scale_z      (desc_scale_z),
    .start             (start),
    .pass_done         (pass_done),
    .hist_clear_done   (hist_clear_done),
    .tree_error        (tree_error),
    .tree_root_valid   (root_valid),
    .tree_root_ref     (root_ref),
    .tree_root_bounds  (root_bounds),
    .stray_count       (stray_count)
  );

  // ingress runs on the free clock because returns can arrive in any cycle
  kb_ingress u_ingress (
    .clk                  (clk),
    .rst                  (core_rst),
    .test_enable          (scan_en),
    .start                (start),
    .pass_number          (pass_number),
    .desc_n               (desc_n),
    .desc_s               (desc_s),
    .desc_p               (desc_p),
    .pass_active          (pass_active),
    .pass_kind            (pass_kind),
    .pass_start           (pass_start),
    .keys_in_done         (keys_in_done),
    .pass_done            (pass_done),
    .rr_valid             (rr_valid),
    .rr_ready             (rr_ready),
    .rr_data              (rr_data),
    .rr_atomic            (rr_atomic),
    .encode_inputs_enable (encode_inputs_enable),
    .tree_inputs_enable   (tree_inputs_enable),
    .enc_valid            (enc_valid),
    .enc_data             (enc_data),
    .enc_mask             (enc_mask),
    .enc_index            (enc_index),
    .tbl_valid            (tbl_valid),
    .tbl_bin              (tbl_bin),
    .tbl_data             (tbl_data),
    .key_valid            (key_valid),
    .key_data             (key_data),
    .key_mask             (key_mask),
    .prim_valid           (prim_valid),
    .prim_data            (prim_data),
    .prim_last            (prim_last),
    .prim_ready           (prim_ready),
    .fret_valid           (fret_valid),
    .fret_data            (fret_data),
    .fadd_outstanding     (fadd_outstanding),
    .stray_count          (stray_count),
    .lane_free            (lane_free),
    .hist_stall           (hist_stall),
    .hist_zeroing         (hist_zeroing),
    .hist_busy            (hist_busy),
    .tree_busy            (tree_busy),
    .lanes_empty          (lanes_empty)
  );

  // unit clock gates
  // every enable carries core_rst, so the synchronous reset reaches the flops behind the gate.
  logic encode_clk;
  logic scatter_clk;
  logic histogram_clk;
  logic tree_clk;
  logic lanes_clk;
  logic encode_enable;
  logic tree_enable;
  logic lanes_enable;

  assign encode_enable = pass_active && pass_kind == KIND_ENCODE;
  assign tree_enable = pass_start || (pass_active && pass_kind == KIND_TREE) || tree_busy
                       || fadd_outstanding || fret_valid;
  assign lanes_enable = !lanes_empty || (|dp_valid) || (|hist_req_valid) || (|tree_req_valid);

  kb_clock_gate u_encode_gate (
    .clk         (clk),
    .enable      (encode_enable || core_rst),
    .test_enable (scan_en),
    .gated_clk   (encode_clk)
  );

  kb_clock_gate u_scatter_gate (
    .clk         (clk),
    .enable      (scatter_active || core_rst),
    .test_enable (scan_en),
    .gated_clk   (scatter_clk)
  );

  kb_clock_gate u_histogram_gate (
    .clk         (clk),
    .enable      (histogram_active || keys_in_done || core_rst),
    .test_enable (scan_en),
    .gated_clk   (histogram_clk)
  );

  kb_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (tree_enable || core_rst),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  kb_clock_gate u_lanes_gate (
    .clk         (clk),
    .enable      (lanes_enable || core_rst),
    .test_enable (scan_en),
    .gated_clk   (lanes_clk)
  );

  // datapath units
  kb_encode u_encode (
    .clk           (encode_clk),
    .rst           (core_rst),
    .enc_valid     (enc_valid),
    .enc_data      (enc_data),
    .enc_mask      (enc_mask),
    .enc_index     (enc_index),
    .desc_min_x    (desc_min_x),
    .desc_min_y    (desc_min_y),
    .desc_min_z    (desc_min_z),
    .desc_scale_x  (desc_scale_x),
    .desc_scale_y  (desc_scale_y),
    .desc_scale_z  (desc_scale_z),
    .desc_key_base (desc_key_base),
    .desc_p        (desc_p),
    .enc_req_valid (enc_req_valid),
    .enc_req       (enc_req),
    .ev_valid      (enc_ev_valid),
    .ev_bin        (enc_ev_bin)
  );

  kb_scatter u_scatter (
    .clk           (scatter_clk),
    .rst           (core_rst),
    .test_enable   (scan_en),
    .pass_number   (pass_number),
    .desc_p        (desc_p),
    .desc_s        (desc_s),
    .desc_key_base (desc_key_base),
    .desc_alt_base (desc_alt_base),
    .tbl_valid     (tbl_valid),
    .tbl_bin       (tbl_bin),
    .tbl_data      (tbl_data),
    .key_valid     (key_valid),
    .key_data      (key_data),
    .key_mask      (key_mask),
    .sc_req_valid  (sc_req_valid),
    .sc_req        (sc_req),
    .ev_valid      (sc_ev_valid),
    .ev_bin        (sc_ev_bin),
    .unit_active   (scatter_active)
  );

  // encode and scatter never run in the same pass, so their outputs share the datapath
  // write port and the event port (encode on slots 0 and 1)
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      dp_valid[slot] = sc_req_valid[slot];
      dp_req[slot] = sc_req[slot];
      ev_valid[slot] = sc_ev_valid[slot];
      ev_bin[slot] = sc_ev_bin[slot];
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (enc_req_valid[slot]) begin
        dp_valid[slot] = 1'b1;
        dp_req[slot] = enc_req[slot];
      end
      if (enc_ev_valid[slot]) begin
        ev_valid[slot] = 1'b1;
        ev_bin[slot] = enc_ev_bin[slot];
      end
    end
  end

  kb_histogram u_histogram (
    .clk             (histogram_clk),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .pass_start      (pass_start),
    .pass_active     (pass_active),
    .pass_kind       (pass_kind),
    .pass_number     (pass_number),
    .keys_in_done    (keys_in_done),
    .desc_p          (desc_p),
    .desc_pcount     (desc_pcount),
    .desc_table_base (desc_table_base),
    .ev_valid        (ev_valid),
    .ev_bin          (ev_bin),
    .hist_req_ready  (hist_req_ready),
    .hist_req_valid  (hist_req_valid),
    .hist_req        (hist_req),
    .hist_stall      (hist_stall),
    .hist_busy       (hist_busy),
    .hist_clear_done (hist_clear_done),
    .hist_zeroing    (hist_zeroing),
    .unit_active     (histogram_active)
  );

  // the lanes' free counts and ready move in every pass, so the tree builder sees them only in its own
  logic [LANES-1:0][3:0] tree_lane_free;
  logic [LANES-1:0] tree_lanes_ready;

  assign tree_lane_free = lane_free & {(4 * LANES){tree_inputs_enable}};
  assign tree_lanes_ready = tree_req_ready & {LANES{tree_inputs_enable}};

  kb_tree u_tree (
    .clk               (tree_clk),
    .rst               (core_rst),
    .pass_start        (pass_start),
    .pass_active       (pass_active),
    .pass_kind         (pass_kind),
    .desc_node_base    (desc_node_base),
    .desc_counter_base (desc_counter_base),
    .desc_chunk        (desc_chunk),
    .lane_free         (tree_lane_free),
    .prim_valid        (prim_valid),
    .prim_data         (prim_data),
    .prim_last         (prim_last),
    .prim_ready        (prim_ready),
    .fret_valid        (fret_valid),
    .fret_data         (fret_data),
    .tree_req_valid    (tree_req_valid),
    .tree_req          (tree_req),
    .tree_req_ready    (tree_lanes_ready),
    .tree_busy         (tree_busy),
    .fadd_outstanding  (fadd_outstanding),
    .root_valid        (root_valid),
    .root_ref          (root_ref),
    .root_bounds       (root_bounds),
    .tree_error        (tree_error)
  );

  kb_lanes u_lanes (
    .clk            (lanes_clk),
    .rst            (core_rst),
    .test_enable    (scan_en),
    .dp_valid       (dp_valid),
    .dp_req         (dp_req),
    .hist_req_valid (hist_req_valid),
    .hist_req       (hist_req),
    .hist_req_ready (hist_req_ready),
    .tree_req_valid (tree_req_valid),
    .tree_req       (tree_req),
    .tree_req_ready (tree_req_ready),
    .st_valid       (st_valid),
    .st_req         (st_req),
    .st_ready       (st_ready),
    .lane_free      (lane_free),
    .lanes_empty    (lanes_empty)
  );

  // east ports
  // the queues empty at the first reset edge, so the reset also masks valid in the cycle before.
  assign st_ready = {st3_ready, st2_ready, st1_ready, st0_ready};
  assign st0_valid = st_valid[0] && !core_rst;
  assign st1_valid = st_valid[1] && !core_rst;
  assign st2_valid = st_valid[2] && !core_rst;
  assign st3_valid = st_valid[3] && !core_rst;
  assign st0_req = st_req[0];
  assign st1_req = st_req[1];
  assign st2_req = st_req[2];
  assign st3_req = st_req[3];

endmodule
