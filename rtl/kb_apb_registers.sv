module kb_apb_registers
  import kb_pkg::*;
(
  input  logic         pclk,
  input  logic         rst,
  input  logic         test_enable,

  // apb
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  // byte lanes within a word are selected by pstrb, so paddr[1:0] is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  // handshake with the core
  output logic         req,
  input  logic         ack,
  input  logic         core_ready,
  input  logic         core_active,

  // descriptor, held while busy
  output logic [3:0]   start_pass,
  output logic [31:0]  held_n,
  output logic [31:0]  held_s,
  output logic [2:0]   held_p,
  output logic [3:0]   held_pcount,
  output logic [15:0]  held_chunk,
  output logic [ADDR_BITS-1:0] held_key_base,
  output logic [ADDR_BITS-1:0] held_alt_base,
  output logic [ADDR_BITS-1:0] held_table_base,
  output logic [ADDR_BITS-1:0] held_node_base,
  output logic [ADDR_BITS-1:0] held_counter_base,
  output logic [31:0]  held_min_x,
  output logic [31:0]  held_min_y,
  output logic [31:0]  held_min_z,
  output logic [7:0]   held_scale_x,
  output logic [7:0]   held_scale_y,
  output logic [7:0]   held_scale_z,

  // results, held by the core while ack is high
  input  logic         result_error,
  input  logic         result_root_valid,
  input  logic [63:0]  result_root_ref,
  input  logic [191:0] result_root_bounds,
  input  logic [15:0]  result_stray
);

  localparam logic [3:0] TREE_PASS = 4'(SORT_PASSES + 1);

  // word offsets
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_START         = 10'h001;
  localparam logic [9:0] ADDR_STATUS        = 10'h002;
  localparam logic [9:0] ADDR_IRQ_ENABLE    = 10'h003;
  localparam logic [9:0] ADDR_IRQ_STATUS    = 10'h004;
  localparam logic [9:0] ADDR_STRAY         = 10'h005;
  localparam logic [9:0] ADDR_N             = 10'h010;
  localparam logic [9:0] ADDR_S             = 10'h011;
  localparam logic [9:0] ADDR_PART          = 10'h012;
  localparam logic [9:0] ADDR_CHUNK         = 10'h013;
  localparam logic [9:0] ADDR_KEY_LO        = 10'h014;
  localparam logic [9:0] ADDR_KEY_HI        = 10'h015;
  localparam logic [9:0] ADDR_ALT_LO        = 10'h016;
  localparam logic [9:0] ADDR_ALT_HI        = 10'h017;
  localparam logic [9:0] ADDR_TABLE_LO      = 10'h018;
  localparam logic [9:0] ADDR_TABLE_HI      = 10'h019;
  localparam logic [9:0] ADDR_NODE_LO       = 10'h01A;
  localparam logic [9:0] ADDR_NODE_HI       = 10'h01B;
  localparam logic [9:0] ADDR_COUNTER_LO    = 10'h01C;
  localparam logic [9:0] ADDR_COUNTER_HI    = 10'h01D;
  localparam logic [9:0] ADDR_MIN_X         = 10'h020;
  localparam logic [9:0] ADDR_MIN_Y         = 10'h021;
  localparam logic [9:0] ADDR_MIN_Z         = 10'h022;
  localparam logic [9:0] ADDR_SCALE         = 10'h023;
  localparam logic [9:0] ADDR_ROOT_REF_LO   = 10'h030;
  localparam logic [9:0] ADDR_ROOT_REF_HI   = 10'h031;
  localparam logic [9:0] ADDR_ROOT_MIN_X    = 10'h032;
  localparam logic [9:0] ADDR_ROOT_MIN_Y    = 10'h033;
  localparam logic [9:0] ADDR_ROOT_MIN_Z    = 10'h034;
  localparam logic [9:0] ADDR_ROOT_MAX_X    = 10'h035;
  localparam logic [9:0] ADDR_ROOT_MAX_Y    = 10'h036;
  localparam logic [9:0] ADDR_ROOT_MAX_Z    = 10'h037;

  // base-layer issue, and metal revision from tie cells
  localparam logic [7:0] ISSUE = 8'h03;
  localparam logic [7:0] REVISION = 8'h01;

  logic [7:0] revision;

  kb_revision #(.VALUE(REVISION)) u_revision (
    .revision (revision)
  );

  // crossings from the core
  logic ack_sync;
  logic core_ready_sync;
  logic core_active_sync;

  kb_sync #(.WIDTH(3)) u_sync (
    .clk (pclk),
    .d   ({ack, core_ready, core_active}),
    .q   ({ack_sync, core_ready_sync, core_active_sync})
  );

  // state
  logic         busy;
  logic         done;
  logic         aborted;
  logic         refused;
  logic         error;
  logic         root_valid;
  logic [63:0]  root_ref;
  logic [191:0] root_bounds;
  logic [15:0]  stray;
  logic [2:0]   irq_enable;
  logic [2:0]   irq_status;
  logic         ready_q;
  logic [31:0]  read_data;
  logic         error_q;

  // descriptor
  logic [31:0]  n_q;
  logic [31:0]  s_q;
  logic [2:0]   p_q;
  logic [3:0]   pcount_q;
  logic [15:0]  chunk_q;
  logic [ADDR_BITS-1:0] key_base_q;
  logic [ADDR_BITS-1:0] alt_base_q;
  logic [ADDR_BITS-1:0] table_base_q;
  logic [ADDR_BITS-1:0] node_base_q;
  logic [ADDR_BITS-1:0] counter_base_q;
  logic [31:0]  min_x_q;
  logic [31:0]  min_y_q;
  logic [31:0]  min_z_q;
  logic [23:0]  scale_q;
  logic [3:0]   pass_q;

  // access decode
  logic [9:0]  word;
  logic        mapped;
  logic        read_only;
  logic        descriptor;
  logic [31:0] byte_mask;

  assign word = paddr[11:2];
  assign byte_mask = {{8{pstrb[3]}}, {8{pstrb[2]}}, {8{pstrb[1]}}, {8{pstrb[0]}}};

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    descriptor = 1'b0;
    case (word)
      ADDR_ID, ADDR_STATUS, ADDR_STRAY: read_only = 1'b1;
      ADDR_START, ADDR_IRQ_ENABLE, ADDR_IRQ_STATUS: ;
      ADDR_N, ADDR_S, ADDR_PART, ADDR_CHUNK,
      ADDR_KEY_LO, ADDR_KEY_HI, ADDR_ALT_LO, ADDR_ALT_HI,
      ADDR_TABLE_LO, ADDR_TABLE_HI, ADDR_NODE_LO, ADDR_NODE_HI,
      ADDR_COUNTER_LO, ADDR_COUNTER_HI,
      ADDR_MIN_X, ADDR_MIN_Y, ADDR_MIN_Z, ADDR_SCALE: descriptor = 1'b1;
      ADDR_ROOT_REF_LO, ADDR_ROOT_REF_HI, ADDR_ROOT_MIN_X, ADDR_ROOT_MIN_Y, ADDR_ROOT_MIN_Z,
      ADDR_ROOT_MAX_X, ADDR_ROOT_MAX_Y, ADDR_ROOT_MAX_Z: read_only = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  // start checks
  logic [3:0]  new_pass;
  logic [35:0] block_span;
  logic        start_refused;

  assign new_pass = pwdata[3:0];
  assign block_span = (pcount_q[0] ? {4'b0, s_q} : 36'b0)
                    + (pcount_q[1] ? {3'b0, s_q, 1'b0} : 36'b0)
                    + (pcount_q[2] ? {2'b0, s_q, 2'b0} : 36'b0)
                    + (pcount_q[3] ? {1'b0, s_q, 3'b0} : 36'b0);

  always_comb begin
    start_refused = 1'b0;
    if (busy || !core_ready_sync || core_active_sync) begin
      start_refused = 1'b1;
    end
    if (s_q[1:0] != 2'b00) begin
      start_refused = 1'b1;
    end
    if (pcount_q == 4'd0 || pcount_q > 4'd8) begin
      start_refused = 1'b1;
    end
    if ({1'b0, p_q} >= pcount_q) begin
      start_refused = 1'b1;
    end
    if ({4'b0, n_q} > block_span) begin
      start_refused = 1'b1;
    end
    if (new_pass == TREE_PASS && chunk_q == 16'd0) begin
      start_refused = 1'b1;
    end
    if (new_pass > TREE_PASS) begin
      start_refused = 1'b1;
    end
  end

  logic access_error;

  always_comb begin
    access_error = 1'b0;
    if (!mapped) begin
      access_error = 1'b1;
    end else if (pwrite) begin
      if (read_only) begin
        access_error = 1'b1;
      end
      if (descriptor && busy) begin
        access_error = 1'b1;
      end
      if (word == ADDR_START && start_refused) begin
        access_error = 1'b1;
      end
    end
  end

  // read mux
  logic [31:0] status_word;
  logic [31:0] read_value;

  assign status_word = {15'b0, core_active_sync, 4'b0, pass_q, 1'b0, root_valid, error, refused,
                        core_ready_sync, aborted, done, busy};

  always_comb begin
    read_value = 32'b0;
    case (word)
      ADDR_ID:          read_value = {16'h4B42, ISSUE, revision};
      ADDR_STATUS:      read_value = status_word;
      ADDR_IRQ_ENABLE:  read_value = {29'b0, irq_enable};
      ADDR_IRQ_STATUS:  read_value = {29'b0, irq_status};
      ADDR_STRAY:       read_value = {16'b0, stray};
      ADDR_N:           read_value = n_q;
      ADDR_S:           read_value = s_q;
      ADDR_PART:        read_value = {20'b0, pcount_q, 5'b0, p_q};
      ADDR_CHUNK:       read_value = {16'b0, chunk_q};
      ADDR_KEY_LO:      read_value = key_base_q[31:0];
      ADDR_KEY_HI:      read_value = {20'b0, key_base_q[43:32]};
      ADDR_ALT_LO:      read_value = alt_base_q[31:0];
      ADDR_ALT_HI:      read_value = {20'b0, alt_base_q[43:32]};
      ADDR_TABLE_LO:    read_value = table_base_q[31:0];
      ADDR_TABLE_HI:    read_value = {20'b0, table_base_q[43:32]};
      ADDR_NODE_LO:     read_value = node_base_q[31:0];
      ADDR_NODE_HI:     read_value = {20'b0, node_base_q[43:32]};
      ADDR_COUNTER_LO:  read_value = counter_base_q[31:0];
      ADDR_COUNTER_HI:  read_value = {20'b0, counter_base_q[43:32]};
      ADDR_MIN_X:       read_value = min_x_q;
      ADDR_MIN_Y:       read_value = min_y_q;
      ADDR_MIN_Z:       read_value = min_z_q;
      ADDR_SCALE:       read_value = {8'b0, scale_q};
      ADDR_ROOT_REF_LO: read_value = root_ref[31:0];
      ADDR_ROOT_REF_HI: read_value = root_ref[63:32];
      ADDR_ROOT_MIN_X:  read_value = root_bounds[31:0];
      ADDR_ROOT_MIN_Y:  read_value = root_bounds[63:32];
      ADDR_ROOT_MIN_Z:  read_value = root_bounds[95:64];
      ADDR_ROOT_MAX_X:  read_value = root_bounds[127:96];
      ADDR_ROOT_MAX_Y:  read_value = root_bounds[159:128];
      ADDR_ROOT_MAX_Z:  read_value = root_bounds[191:160];
      default:          read_value = 32'b0;
    endcase
  end

  // response registers
  // the reply is taken from the setup cycle, and pready stays low for one cycle after the domain
  // reset ends, so an access that meets the end of reset is held rather than lost
  always_ff @(posedge pclk) begin
    if (rst) begin
      ready_q <= 1'b0;
      read_data <= 32'b0;
      error_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      if (psel) begin
        read_data <= (access_error || pwrite) ? 32'b0 : read_value;
        error_q <= access_error;
      end
    end
  end

  assign prdata = read_data;
  assign pready = ready_q && !rst;
  assign pslverr = error_q;

  logic access;
  logic write_ok;
  logic start_write;
  logic start_accept;

  assign access = psel && penable && ready_q;
  assign write_ok = access && pwrite && !error_q;
  assign start_write = access && pwrite && word == ADDR_START;
  assign start_accept = start_write && !error_q;

  // write clock gates
  // synthesis keeps the write enables of these registers as multiplexers, so each register gets
  // a gate that opens only for a write to it, and loads whenever its clock runs
  localparam int WRITE_N = 0;
  localparam int WRITE_S = 1;
  localparam int WRITE_PART = 2;
  localparam int WRITE_CHUNK = 3;
  localparam int WRITE_KEY_BASE = 4;
  localparam int WRITE_ALT_BASE = 5;
  localparam int WRITE_TABLE_BASE = 6;
  localparam int WRITE_NODE_BASE = 7;
  localparam int WRITE_COUNTER_BASE = 8;
  localparam int WRITE_MIN_X = 9;
  localparam int WRITE_MIN_Y = 10;
  localparam int WRITE_MIN_Z = 11;
  localparam int WRITE_SCALE = 12;
  localparam int WRITE_START = 13;
  localparam int WRITE_IRQ_ENABLE = 14;
  localparam int WRITTEN = 15;

  logic [WRITTEN-1:0] write_select;
  logic [WRITTEN-1:0] write_clk;

  always_comb begin
    write_select = '0;
    case (word)
      ADDR_N: write_select[WRITE_N] = 1'b1;
      ADDR_S: write_select[WRITE_S] = 1'b1;
      ADDR_PART: write_select[WRITE_PART] = 1'b1;
      ADDR_CHUNK: write_select[WRITE_CHUNK] = 1'b1;
      ADDR_KEY_LO, ADDR_KEY_HI: write_select[WRITE_KEY_BASE] = 1'b1;
      ADDR_ALT_LO, ADDR_ALT_HI: write_select[WRITE_ALT_BASE] = 1'b1;
      ADDR_TABLE_LO, ADDR_TABLE_HI: write_select[WRITE_TABLE_BASE] = 1'b1;
      ADDR_NODE_LO, ADDR_NODE_HI: write_select[WRITE_NODE_BASE] = 1'b1;
      ADDR_COUNTER_LO, ADDR_COUNTER_HI: write_select[WRITE_COUNTER_BASE] = 1'b1;
      ADDR_MIN_X: write_select[WRITE_MIN_X] = 1'b1;
      ADDR_MIN_Y: write_select[WRITE_MIN_Y] = 1'b1;
      ADDR_MIN_Z: write_select[WRITE_MIN_Z] = 1'b1;
      ADDR_SCALE: write_select[WRITE_SCALE] = 1'b1;
      ADDR_START: write_select[WRITE_START] = 1'b1;
      ADDR_IRQ_ENABLE: write_select[WRITE_IRQ_ENABLE] = 1'b1;
      default: ;
    endcase
  end

  for (genvar index = 0; index < WRITTEN; index++) begin : g_write
    kb_clock_gate u_write_gate (
      .clk         (pclk),
      .enable      ((write_ok && write_select[index]) || rst),
      .test_enable (test_enable),
      .gated_clk   (write_clk[index])
    );
  end

  // descriptor registers
  // write_word merges the strobed bytes into the register's present value (its read value)
  logic [31:0] write_word;

  assign write_word = (read_value & ~byte_mask) | (pwdata & byte_mask);

  always_ff @(posedge write_clk[WRITE_N]) begin
    if (rst) begin
      n_q <= 32'b0;
    end else begin
      n_q <= write_word;
    end
  end

  always_ff @(posedge write_clk[WRITE_S]) begin
    if (rst) begin
      s_q <= 32'b0;
    end else begin
      s_q <= write_word;
    end
  end

  always_ff @(posedge write_clk[WRITE_PART]) begin
    if (rst) begin
      p_q <= 3'b0;
      pcount_q <= 4'b0;
    end else begin
      p_q <= write_word[2:0];
      pcount_q <= write_word[11:8];
    end
  end

  always_ff @(posedge write_clk[WRITE_CHUNK]) begin
    if (rst) begin
      chunk_q <= 16'b0;
    end else begin
      chunk_q <= write_word[15:0];
    end
  end

  always_ff @(posedge write_clk[WRITE_KEY_BASE]) begin
    if (rst) begin
      key_base_q <= '0;
    end else if (word == ADDR_KEY_HI) begin
      key_base_q[43:32] <= write_word[11:0];
    end else begin
      key_base_q[31:0] <= write_word;
    end
  end

  always_ff @(posedge write_clk[WRITE_ALT_BASE]) begin
    if (rst) begin
      alt_base_q <= '0;
    end else if (word == ADDR_ALT_HI) begin
      alt_base_q[43:32] <= write_word[11:0];
    end else begin
      alt_base_q[31:0] <= write_word;
    end
  end

  always_ff @(posedge write_clk[WRITE_TABLE_BASE]) begin
    if (rst) begin
      table_base_q <= '0;
    end else if (word == ADDR_TABLE_HI) begin
      table_base_q[43:32] <= write_word[11:0];
    end else begin
      table_base_q[31:0] <= write_word;
    end
  end

  always_ff @(posedge write_clk[WRITE_NODE_BASE]) begin
    if (rst) begin
      node_base_q <= '0;
    end else if (word == ADDR_NODE_HI) begin
      node_base_q[43:32] <= write_word[11:0];
    end else begin
      node_base_q[31:0] <= write_word;
    end
  end

  always_ff @(posedge write_clk[WRITE_COUNTER_BASE]) begin
    if (rst) begin
      counter_base_q <= '0;
    end else if (word == ADDR_COUNTER_HI) begin
      counter_base_q[43:32] <= write_word[11:0];
    end else begin
      counter_base_q[31:0] <= write_word;
    end
  end

  always_ff @(posedge write_clk[WRITE_MIN_X]) begin
    if (rst) begin
      min_x_q <= 32'b0;
    end else begin
      min_x_q <= write_word;
    end
  end

  always_ff @(posedge write_clk[WRITE_MIN_Y]) begin
    if (rst) begin
      min_y_q <= 32'b0;
    end else begin
      min_y_q <= write_word;
    end
  end

  always_ff @(posedge write_clk[WRITE_MIN_Z]) begin
    if (rst) begin
      min_z_q <= 32'b0;
    end else begin
      min_z_q <= write_word;
    end
  end

  always_ff @(posedge write_clk[WRITE_SCALE]) begin
    if (rst) begin
      scale_q <= 24'b0;
    end else begin
      scale_q <= write_word[23:0];
    end
  end

  // pass control
  // a new request is raised only once the previous acknowledge has been seen low, so a stale
  // acknowledge can never complete the next pass.
  logic complete;
  logic abort;

  assign complete = busy && req && ack_sync;
  assign abort = busy && !core_ready_sync;

  always_ff @(posedge write_clk[WRITE_START]) begin
    if (rst) begin
      pass_q <= 4'b0;
    end else begin
      pass_q <= new_pass;
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      busy <= 1'b0;
      req <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
    end else if (start_accept) begin
      busy <= 1'b1;
      done <= 1'b0;
      aborted <= 1'b0;
    end else if (abort) begin
      busy <= 1'b0;
      req <= 1'b0;
      aborted <= 1'b1;
    end else if (complete) begin
      busy <= 1'b0;
      req <= 1'b0;
      done <= 1'b1;
    end else if (busy && !req && !ack_sync) begin
      req <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      refused <= 1'b0;
    end else if (start_write) begin
      refused <= error_q;
    end
  end

  // results
  always_ff @(posedge pclk) begin
    if (rst) begin
      error <= 1'b0;
      stray <= 16'b0;
    end else if (complete && !abort) begin
      error <= result_error;
      stray <= result_stray;
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      root_valid <= 1'b0;
      root_ref <= 64'b0;
      root_bounds <= 192'b0;
    end else if (complete && !abort && pass_q == TREE_PASS) begin
      root_valid <= result_root_valid;
      root_ref <= result_root_ref;
      root_bounds <= result_root_bounds;
    end
  end

  // interrupts
  logic [2:0] irq_events;

  assign irq_events = {complete && !abort && result_error, abort, complete && !abort};

  always_ff @(posedge write_clk[WRITE_IRQ_ENABLE]) begin
    if (rst) begin
      irq_enable <= 3'b0;
    end else begin
      irq_enable <= pwdata[2:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      irq_status <= 3'b0;
    end else if (write_ok && word == ADDR_IRQ_STATUS) begin
      irq_status <= (irq_status & ~pwdata[2:0]) | irq_events;
    end else if (|irq_events) begin
      irq_status <= irq_status | irq_events;
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // descriptor to the core
  assign start_pass = pass_q;
  assign held_n = n_q;
  assign held_s = s_q;
  assign held_p = p_q;
  assign held_pcount = pcount_q;
  assign held_chunk = chunk_q;
  assign held_key_base = key_base_q;
  assign held_alt_base = alt_base_q;
  assign held_table_base = table_base_q;
  assign held_node_base = node_base_q;
  assign held_counter_base = counter_base_q;
  assign held_min_x = min_x_q;
  assign held_min_y = min_y_q;
  assign held_min_z = min_z_q;
  assign held_scale_x = scale_q[7:0];
  assign held_scale_y = scale_q[15:8];
  assign held_scale_z = scale_q[23:16];

endmodule
