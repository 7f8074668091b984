module kb_ingress
  import kb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  // pass control
  input  logic                  start,
  input  logic [3:0]            pass_number,
  input  logic [31:0]           desc_n,
  input  logic [31:0]           desc_s,
  input  logic [2:0]            desc_p,
  output logic                  pass_active,
  output logic [1:0]            pass_kind,
  output logic                  pass_start,
  output logic                  keys_in_done,
  output logic                  pass_done,

  // read return
  input  logic                  rr_valid,
  output logic                  rr_ready,
  input  logic [255:0]          rr_data,
  input  logic                  rr_atomic,

  // operand isolation
  output logic                  encode_inputs_enable,
  output logic                  tree_inputs_enable,

  // encode
  output logic                  enc_valid,
  output logic [255:0]          enc_data,
  output logic [1:0]            enc_mask,
  output logic [31:0]           enc_index,

  // scatter
  output logic                  tbl_valid,
  output logic [RADIX_BITS-1:0] tbl_bin,
  output logic [255:0]          tbl_data,
  output logic                  key_valid,
  output logic [255:0]          key_data,
  output logic [3:0]            key_mask,

  // tree
  output logic                  prim_valid,
  output logic [255:0]          prim_data,
  output logic                  prim_last,
  input  logic                  prim_ready,
  output logic                  fret_valid,
  output logic [63:0]           fret_data,
  input  logic                  fadd_outstanding,
  output logic [15:0]           stray_count,

  // back-pressure and completion
  input  logic [3:0][3:0]       lane_free,
  input  logic                  hist_stall,
  input  logic                  hist_zeroing,
  input  logic                  hist_busy,
  input  logic                  tree_busy,
  input  logic                  lanes_empty
);

  localparam logic [3:0] TREE_PASS = 4'(SORT_PASSES + 1);
  localparam int TABLE_BITS = RADIX_BITS + 1;
  localparam logic [TABLE_BITS-1:0] TABLE_SECTORS = TABLE_BITS'(BINS);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    STREAM,
    FINISH
  } state_t;

  state_t state;
  logic [2:0] step;
  logic [1:0] settle;

  // block geometry
  logic [33:0] partial;
  logic [34:0] span;
  logic [35:0] remain;
  logic [31:0] block_start;
  logic [31:0] block_len;
  logic [32:0] sector_sum;

  // stream position
  logic [31:0] sectors_left;
  logic [TABLE_BITS-1:0] table_count;
  logic [31:0] next_index;
  logic marked;
  logic [3:0] marker;

  // tree skid buffer (data_q is its head)
  logic [255:0] data_q;
  logic head_valid;
  logic head_last;
  logic [255:0] skid_data;
  logic skid_valid;
  logic skid_last;

  logic take;
  logic tree_kind;
  logic sort_kind;
  logic in_table;
  logic last_sector;
  logic pop;
  logic head_free;
  logic setup_clk;

  assign take = rr_valid && rr_ready && !rr_atomic;
  assign tree_kind = pass_kind == KIND_TREE;
  assign sort_kind = pass_kind == KIND_SORT;
  assign in_table = table_count != TABLE_SECTORS;
  assign last_sector = sectors_left == 32'd1;
  assign pop = head_valid && prim_ready;
  assign head_free = !head_valid || pop;

  // pass sequencing
  // block_start = p*S by shifts and adds, and L = min(S, max(0, N - p*S)), over four cycles,
  // then the sector count over one more
  logic [1:0] kind_decode;

  always_comb begin
    if (pass_number == 4'd0) begin
      kind_decode = KIND_ENCODE;
    end else if (pass_number == TREE_PASS) begin
      kind_decode = KIND_TREE;
    end else begin
      kind_decode = KIND_SORT;
    end
  end

  logic stream_end;

  assign stream_end = tree_kind ? sectors_left == 32'd0 && !head_valid && !skid_valid : keys_in_done;

  // geometry clock gate
  kb_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      ((state == SETUP) || rst),
    .test_enable (test_enable),
    .gated_clk   (setup_clk)
  );

  // the geometry registers run as a pipeline all through SETUP, so no step select enters the adds
  always_ff @(posedge setup_clk) begin
    if (rst) begin
      pass_kind <= KIND_ENCODE;
      partial <= '0;
      span <= '0;
      remain <= '0;
      block_len <= 32'b0;
      sector_sum <= 33'b0;
    end else if (state == SETUP) begin
      pass_kind <= kind_decode;
      partial <= (desc_p[0] ? {2'b0, desc_s} : 34'b0) + (desc_p[1] ? {1'b0, desc_s, 1'b0} : 34'b0);
      span <= {1'b0, partial} + (desc_p[2] ? {1'b0, desc_s, 2'b0} : 35'b0);
      remain <= {4'b0, desc_n} - {1'b0, span};
      if (remain[35] || remain == 36'd0) begin
        block_len <= 32'b0;
      end else if (remain[34:0] < {3'b0, desc_s}) begin
        block_len <= remain[31:0];
      end else begin
        block_len <= desc_s;
      end
      // ceil(L/2) is (L + 1) >> 1, and ceil(L/4) plus the table sectors is (L + 3 + 4 BINS) >> 2
      case (pass_kind)
        KIND_ENCODE: sector_sum <= {1'b0, block_len} + 33'd1;
        KIND_SORT:   sector_sum <= {1'b0, block_len} + 33'd3 + 33'(4 * BINS);
        default:     sector_sum <= {1'b0, block_len};
      endcase
    end
  end

  assign block_start = span[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step <= 3'd0;
      settle <= 2'd0;
      pass_active <= 1'b0;
      pass_start <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      pass_done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
            step <= 3'd0;
          end
        end
        SETUP: begin
          step <= step + 3'd1;
          if (step == 3'd5) begin
            state <= STREAM;
            pass_active <= 1'b1;
            pass_start <= 1'b1;
          end
        end
        STREAM: begin
          if (stream_end) begin
            state <= FINISH;
            settle <= 2'd0;
          end
        end
        FINISH: begin
          // units raise their busy flags from registered terms, so give them a few cycles
          if (settle != 2'd3) begin
            settle <= settle + 2'd1;
          end else if (!hist_busy && !tree_busy && lanes_empty) begin
            state <= IDLE;
            pass_active <= 1'b0;
            pass_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // stream counters
  logic setup_last;

  assign setup_last = state == SETUP && step == 3'd5;

  always_ff @(posedge clk) begin
    if (rst) begin
      sectors_left <= 32'b0;
      table_count <= TABLE_SECTORS;
      next_index <= 32'b0;
    end else if (setup_last) begin
      case (pass_kind)
        KIND_ENCODE: sectors_left <= sector_sum[32:1];
        KIND_SORT:   sectors_left <= {1'b0, sector_sum[32:2]};
        default:     sectors_left <= sector_sum[31:0];
      endcase
      table_count <= pass_kind == KIND_SORT ? '0 : TABLE_SECTORS;
      next_index <= block_start;
    end else if (take) begin
      sectors_left <= sectors_left - 32'd1;
      if (in_table) begin
        table_count <= table_count + 1'b1;
      end
      if (pass_kind == KIND_ENCODE) begin
        next_index <= next_index + 32'd2;
      end
    end
  end

  // end of the key stream
  // the marker follows the last key or centroid sector through stages t to t+3, so
  // keys_in_done is high in the cycle after its requests and events have left the units.
  logic inject;

  assign inject = !tree_kind && !marked && state == STREAM && ((take && last_sector) || sectors_left == 32'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      marked <= 1'b0;
      marker <= 4'b0;
      keys_in_done <= 1'b0;
    end else begin
      if (setup_last) begin
        marked <= 1'b0;
      end else if (inject) begin
        marked <= 1'b1;
      end
      marker <= {marker[2:0], inject};
      keys_in_done <= marker[3];
    end
  end

  // ready
  logic lanes_ok;
  logic more_after;
  logic table_after;
  logic skid_full_after;
  logic ready_next;

  always_comb begin
    lanes_ok = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_free[lane] < 4'd6) begin
        lanes_ok = 1'b0;
      end
    end
  end

  assign more_after = take ? sectors_left > 32'd1 : sectors_left != 32'd0;
  assign table_after = in_table && !(take && table_count == TABLE_SECTORS - 1'b1);
  assign skid_full_after = !head_free && (skid_valid || take);

  always_comb begin
    ready_next = 1'b0;
    if (state == STREAM && more_after) begin
      if (tree_kind) begin
        ready_next = !skid_full_after;
      end else begin
        ready_next = !hist_stall && (table_after || (lanes_ok && !(sort_kind && hist_zeroing)));
      end
    end
  end

  // the reset also masks the port at once, so nothing transfers in the first cycle of a reset
  logic ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign rr_ready = ready_q && !rst;

  // input register
  logic load_data;

  assign load_data = tree_kind ? head_free && (skid_valid || take) : take;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_q <= 256'b0;
    end else if (load_data) begin
      data_q <= tree_kind && skid_valid ? skid_data : rr_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enc_valid <= 1'b0;
      tbl_valid <= 1'b0;
      key_valid <= 1'b0;
    end else begin
      enc_valid <= take && pass_kind == KIND_ENCODE;
      tbl_valid <= take && pass_kind == KIND_SORT && in_table;
      key_valid <= take && pass_kind == KIND_SORT && !in_table;
    end
  end

  // operand isolation
  // the encoder and the tree builder see the input register only in their own passes. pass_kind is
  // registered and holds still through a pass, so these terms switch only between passes.
  assign encode_inputs_enable = pass_kind == KIND_ENCODE;
  assign tree_inputs_enable = pass_kind == KIND_TREE;

  always_ff @(posedge clk) begin
    if (rst) begin
      enc_mask <= 2'b0;
      enc_index <= 32'b0;
    end else if (take && encode_inputs_enable) begin
      enc_mask <= last_sector && block_len[0] ? 2'b01 : 2'b11;
      enc_index <= next_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_bin <= '0;
      key_mask <= 4'b0;
    end else if (take) begin
      tbl_bin <= table_count[RADIX_BITS-1:0];
      if (last_sector) begin
        case (block_len[1:0])
          2'd1:    key_mask <= 4'b0001;
          2'd2:    key_mask <= 4'b0011;
          2'd3:    key_mask <= 4'b0111;
          default: key_mask <= 4'b1111;
        endcase
      end else begin
        key_mask <= 4'b1111;
      end
    end
  end

  // the scatter engine takes data_q as it is, so no isolation term enters the key path
  assign enc_data = data_q & {256{encode_inputs_enable}};
  assign tbl_data = data_q;
  assign key_data = data_q;

  // tree skid buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
    end else if (head_free) begin
      head_valid <= tree_kind && (skid_valid || take);
      head_last <= skid_valid ? skid_last : last_sector;
      skid_valid <= tree_kind && skid_valid && take;
      skid_last <= last_sector;
    end else if (tree_kind && take) begin
      skid_valid <= 1'b1;
      skid_last <= last_sector;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_data <= 256'b0;
    end else if (tree_kind && take && !(head_free && !skid_valid)) begin
      skid_data <= rr_data;
    end
  end

  assign prim_valid = head_valid;
  assign prim_data = data_q & {256{tree_inputs_enable}};
  assign prim_last = head_last && tree_inputs_enable;

  // fetch-and-add returns
  // a return is taken in every cycle out of reset. Only one may be outstanding, so a second
  // return in the cycle after a forwarded one is counted as stray.
  logic return_seen;
  logic forward;

  assign return_seen = rr_valid && rr_atomic;
  assign forward = return_seen && fadd_outstanding && !fret_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fret_valid <= 1'b0;
    end else begin
      fret_valid <= forward;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fret_data <= 64'b0;
    end else if (forward) begin
      fret_data <= rr_data[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stray_count <= 16'b0;
    end else if (return_seen && !forward && stray_count != 16'hFFFF) begin
      stray_count <= stray_count + 16'd1;
    end
  end

endmodule
