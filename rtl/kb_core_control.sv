module kb_core_control
  import kb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // handshake with the pclk side
  input  logic         req,
  output logic         ack,
  output logic         core_ready,
  output logic         core_active,

  // descriptor held on the pclk side
  input  logic [3:0]   start_pass,
  input  logic [31:0]  held_n,
  input  logic [31:0]  held_s,
  input  logic [2:0]   held_p,
  input  logic [3:0]   held_pcount,
  input  logic [15:0]  held_chunk,
  input  logic [ADDR_BITS-1:0] held_key_base,
  input  logic [ADDR_BITS-1:0] held_alt_base,
  input  logic [ADDR_BITS-1:0] held_table_base,
  input  logic [ADDR_BITS-1:0] held_node_base,
  input  logic [ADDR_BITS-1:0] held_counter_base,
  input  logic [31:0]  held_min_x,
  input  logic [31:0]  held_min_y,
  input  logic [31:0]  held_min_z,
  input  logic [7:0]   held_scale_x,
  input  logic [7:0]   held_scale_y,
  input  logic [7:0]   held_scale_z,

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

  // completion status from the units
  input  logic         tree_error,
  input  logic         tree_root_valid,
  input  logic [63:0]  tree_root_ref,
  input  logic [191:0] tree_root_bounds,
  input  logic [15:0]  stray_count,

  // results, held for the pclk side
  output logic         result_error,
  output logic         result_root_valid,
  output logic [63:0]  result_root_ref,
  output logic [191:0] result_root_bounds,
  output logic [15:0]  result_stray
);

  localparam logic [3:0] TREE_PASS = 4'(SORT_PASSES + 1);

  logic req_sync;

  kb_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    REPLY
  } state_t;

  state_t state;

  // armed: the request has been seen low since the last capture or since reset
  logic armed;
  logic capture;

  assign capture = state == IDLE && core_ready && armed && req_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (capture) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else if (hist_clear_done && armed) begin
      core_ready <= 1'b1;
    end
  end

  // a request withdrawn during the pass (an APB reset) gets no acknowledge, so the pclk side
  // never takes this pass's completion for a later start.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ack <= 1'b0;
      core_active <= 1'b0;
      start <= 1'b0;
    end else begin
      start <= capture;
      case (state)
        IDLE: begin
          if (capture) begin
            state <= RUN;
            core_active <= 1'b1;
          end
        end
        RUN: begin
          if (pass_done) begin
            state <= armed ? IDLE : REPLY;
            core_active <= 1'b0;
          end
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
            ack <= 1'b0;
          end else begin
            ack <= 1'b1;
          end
        end
      endcase
    end
  end

  // descriptor and result clock gates
  logic descriptor_clk;
  logic result_clk;

  kb_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (capture || rst),
    .test_enable (test_enable),
    .gated_clk   (descriptor_clk)
  );

  kb_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (pass_done),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  // descriptor capture
  always_ff @(posedge descriptor_clk) begin
    if (rst) begin
      pass_number <= 4'b0;
      desc_n <= 32'b0;
      desc_s <= 32'b0;
      desc_p <= 3'b0;
      desc_pcount <= 4'b0;
      desc_chunk <= 16'b0;
      desc_key_base <= '0;
      desc_alt_base <= '0;
      desc_table_base <= '0;
      desc_node_base <= '0;
      desc_counter_base <= '0;
      desc_min_x <= 32'b0;
      desc_min_y <= 32'b0;
      desc_min_z <= 32'b0;
      desc_scale_x <= 8'b0;
      desc_scale_y <= 8'b0;
      desc_scale_z <= 8'b0;
    end else if (capture) begin
      pass_number <= start_pass;
      desc_n <= held_n;
      desc_s <= held_s;
      desc_p <= held_p;
      desc_pcount <= held_pcount;
      desc_chunk <= held_chunk;
      desc_key_base <= held_key_base;
      desc_alt_base <= held_alt_base;
      desc_table_base <= held_table_base;
      desc_node_base <= held_node_base;
      desc_counter_base <= held_counter_base;
      desc_min_x <= held_min_x;
      desc_min_y <= held_min_y;
      desc_min_z <= held_min_z;
      desc_scale_x <= held_scale_x;
      desc_scale_y <= held_scale_y;
      desc_scale_z <= held_scale_z;
    end
  end

  // completion status, one cycle ahead of ack
  // A core reset leaves it as it is: the pclk side may still take it on an acknowledge that the
  // reset has not yet reached through the synchronizer.
  logic tree_pass;

  assign tree_pass = pass_number == TREE_PASS;

  always_ff @(posedge result_clk) begin
    if (state == RUN && pass_done) begin
      result_error <= tree_pass && tree_error;
      result_root_valid <= tree_pass && tree_root_valid;
      result_root_ref <= tree_root_ref;
      result_root_bounds <= tree_root_bounds;
      result_stray <= stray_count;
    end
  end

endmodule
