`timescale 1ns/1ps

module kookaburra_tb;

  localparam logic [3:0] OP_STORE64 = 4'h1;
  localparam logic [3:0] OP_ADD32 = 4'h2;
  localparam logic [3:0] OP_FADD64 = 4'h3;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_START = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_STRAY_RETURNS = 12'h014;
  localparam logic [11:0] REG_N = 12'h040;
  localparam logic [11:0] REG_S = 12'h044;
  localparam logic [11:0] REG_PART = 12'h048;
  localparam logic [11:0] REG_CHUNK = 12'h04C;
  localparam logic [11:0] REG_KEY_BASE = 12'h050;
  localparam logic [11:0] REG_ALT_BASE = 12'h058;
  localparam logic [11:0] REG_TABLE_BASE = 12'h060;
  localparam logic [11:0] REG_NODE_BASE = 12'h068;
  localparam logic [11:0] REG_COUNTER_BASE = 12'h070;
  localparam logic [11:0] REG_MIN_X = 12'h080;
  localparam logic [11:0] REG_MIN_Y = 12'h084;
  localparam logic [11:0] REG_MIN_Z = 12'h088;
  localparam logic [11:0] REG_SCALE = 12'h08C;
  localparam logic [11:0] REG_ROOT_REF = 12'h0C0;
  localparam logic [11:0] REG_ROOT_BOUNDS = 12'h0C8;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int ABORTED = 2;
  localparam int CORE_READY = 3;
  localparam int REFUSED = 4;
  localparam int ERROR = 5;
  localparam int ROOT_VALID = 6;
  localparam int CORE_ACTIVE = 16;

  localparam int SORT_PASSES = 8;
  localparam int TREE_PASS = SORT_PASSES + 1;
  localparam int TABLE_SECTORS = 16;
  localparam logic [31:0] ID_VALUE = 32'h4B42_0301;
  localparam real PCLK_PERIOD = 5.0;

  // power windows, in core cycles
  localparam int WINDOW_CYCLES = 1024;
  localparam int WINDOW_LEAD = 256;
  localparam int WINDOW_TAIL = 128;

  // clocks
  real period_ns = 0.909;
  real pclk_period = PCLK_PERIOD;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  real pclk_rise_time = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // the APB clock starts off a core edge and drifts against it
  initial begin
    #1.3;
    forever begin
      #(pclk_period / 2.0) pclk = 1'b1;
      #(pclk_period / 2.0) pclk = 1'b0;
    end
  end

  always @(posedge pclk) pclk_rise_time = $realtime;

  // ports
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic rr_valid = 1'b0;
  logic rr_atomic = 1'b0;
  logic [255:0] rr_data = '0;
  wire rr_ready;
  logic [3:0] st_ready = 4'b0000;
  wire [3:0] st_valid;
  wire [111:0] st0_req;
  wire [111:0] st1_req;
  wire [111:0] st2_req;
  wire [111:0] st3_req;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0] pstrb = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;
  wire [7:0] scan_out;

  kookaburra dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .rr_valid  (rr_valid),
    .rr_ready  (rr_ready),
    .rr_data   (rr_data),
    .rr_atomic (rr_atomic),
    .st0_valid (st_valid[0]),
    .st0_ready (st_ready[0]),
    .st0_req   (st0_req),
    .st1_valid (st_valid[1]),
    .st1_ready (st_ready[1]),
    .st1_req   (st1_req),
    .st2_valid (st_valid[2]),
    .st2_ready (st_ready[2]),
    .st2_req   (st2_req),
    .st3_valid (st_valid[3]),
    .st3_ready (st_ready[3]),
    .st3_req   (st3_req),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .pstrb     (pstrb),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  function automatic logic [111:0] lane_request(int lane);
    case (lane)
      0: return st0_req;
      1: return st1_req;
      2: return st2_req;
      default: return st3_req;
    endcase
  endfunction

  // run options
  string test_name = "";
  int unsigned seed = 1;
  int lane_stall_percent = 0;
  int source_drop_percent = 0;
  int source_gap = 0;
  int return_latency_min = 2;
  int return_latency_max = 2;
  bit lanes_held = 1'b0;
  bit verbose = 1'b0;
  bit noisy_source = 1'b0;
  string case_folder = "tests/cases";

  // case file contents
  typedef struct packed {
    logic [7:0] kind;
    logic [43:0] address;
    logic [63:0] data;
  } step_t;

  typedef struct packed {
    logic [3:0] op;
    logic [43:0] address;
    logic [63:0] data;
  } expect_t;

  step_t steps[$];
  logic [255:0] sectors[$];
  expect_t expects[$];
  int pass_k[$];
  int pass_sector_first[$];
  int pass_sector_count[$];
  int pass_expect_first[$];
  int pass_expect_count[$];
  int pass_root_kind[$];
  logic [63:0] pass_root_ref[$];
  logic [191:0] pass_root_bounds[$];
  int pass_error[$];

  // descriptor as written
  logic [31:0] shadow[logic [11:0]];

  function automatic logic [31:0] descriptor(logic [11:0] address);
    return shadow.exists(address) ? shadow[address] : 32'h0;
  endfunction

  function automatic logic [43:0] descriptor_base(logic [11:0] address);
    return {descriptor(address + 12'h4) & 32'hFFF, descriptor(address)};
  endfunction

  // bench memory for fetch-and-add counters
  logic [63:0] memory[logic [43:0]];
  logic [63:0] memory_at_start[logic [43:0]];

  // live pass
  bit pass_live = 1'b0;
  int pass_kind = 0;
  int pass_number = 0;
  longint block_start = 0;
  longint block_length = 0;
  logic [43:0] key_base = '0;
  logic [43:0] out_base = '0;
  logic [43:0] node_base = '0;
  longint key_count = 0;

  logic [63:0] store_expect[logic [43:0]];
  bit store_seen[logic [43:0]];
  logic [31:0] add_expect[logic [43:0]];
  logic [31:0] add_sum[logic [43:0]];
  logic [63:0] fadd_expect[logic [43:0]];
  int key_sector[logic [63:0]];
  int key_slot[logic [63:0]];

  // node stores taken as written, for runs that check the node rather than match it
  bit capture_nodes = 1'b0;
  logic [63:0] node_word[logic [43:0]];
  longint node_store_edge = -1;

  // read-return source
  bit stream_on = 1'b0;
  int stream_first = 0;
  int stream_count = 0;
  int stream_next = 0;
  int gap_left = 0;
  bit sector_pending = 1'b0;
  longint sector_edge[$];

  logic [63:0] return_value[$];
  longint return_due[$];
  bit return_stray[$];
  int fadd_owed = 0;
  int strays_delivered = 0;
  bit hold_returns = 1'b0;
  bit fadd_trigger_armed = 1'b0;
  bit fadd_triggered = 1'b0;

  // returns at the end of a core reset
  bit edge_returns = 1'b0;
  bit edge_return_live = 1'b0;
  int edge_strays = 0;

  // measurements of the live pass
  longint cycle = 0;
  longint first_ready_edge = -1;
  longint last_request_edge = -1;
  longint first_key_cycle = -1;
  longint last_key_cycle = -1;
  real window_from_time = -1.0;
  real window_to_time = -1.0;
  int latency_max = 0;
  int lane_last_sector[4] = '{4{-1}};
  int requests_seen = 0;

  // executed passes
  int done_build[$];
  int done_k[$];
  longint done_cycles[$];
  longint done_keys[$];
  longint done_key_cycles[$];
  real done_window_from[$];
  real done_window_to[$];
  int build_number = -1;
  bit root_valid_expected = 1'b0;

  // core reset tracking
  int reset_edges = 0;
  bit waiting[4] = '{4{1'b0}};
  logic [111:0] waiting_request[4];
  longint since_release = 0;
  bit core_reset_seen = 1'b0;
  bit outputs_known = 1'b1;

  // verdict
  int mismatches = 0;

  function automatic void finish_run();
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d mismatches in test %s", mismatches, test_name);
      $error("testbench found %0d mismatches", mismatches);
    end
    $finish;
  endfunction

  function automatic void mismatch(string text);
    mismatches++;
    $display("MISMATCH at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // own generator, so that +seed gives the same run in every simulator
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] draw();
    logic [63:0] product;
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    product = random_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  // the power runs keep the bus quiet, the others fill ignored bits with noise
  function automatic logic [191:0] noise();
    return {draw(), draw(), draw(), draw(), draw(), draw()};
  endfunction

  function automatic void schedule_return(logic [63:0] value);
    int latency = return_latency_min;
    if (return_latency_max > return_latency_min) begin
      latency += draw() % (return_latency_max - return_latency_min + 1);
    end
    return_value.push_back(value);
    return_due.push_back(cycle + latency);
    return_stray.push_back(1'b0);
    fadd_owed++;
  endfunction

  function automatic void note_key(int lane, int sector, longint request_cycle);
    longint latency;
    if (sector < 0 || sector >= sector_edge.size()) begin
      mismatch($sformatf("key request for sector %0d before that sector transferred", sector));
      return;
    end
    if (sector < lane_last_sector[lane]) begin
      mismatch($sformatf("lane %0d sends a key of sector %0d after one of sector %0d", lane, sector, lane_last_sector[lane]));
    end
    lane_last_sector[lane] = sector;
    latency = request_cycle - sector_edge[sector];
    if (latency > latency_max) latency_max = int'(latency);
  endfunction

  function automatic void check_lane(int lane, logic [43:0] address, logic [63:0] data);
    longint index;
    int slot;
    if (pass_kind == 0) begin
      if (address >= key_base && address < key_base + 44'(8 * (block_start + block_length)) && address >= key_base + 44'(8 * block_start)) begin
        index = longint'((address - key_base) >> 3);
        slot = int'(index - block_start);
        if (lane != slot % 2) mismatch($sformatf("encode key %0d on lane %0d", slot, lane));
        note_key(lane, slot / 2, cycle);
      end
    end
    else if (pass_kind == 1) begin
      if (key_sector.exists(data) && address >= out_base && address < out_base + 44'(8 * key_count)) begin
        if (lane != key_slot[data]) mismatch($sformatf("sort key in slot %0d on lane %0d", key_slot[data], lane));
        note_key(lane, key_sector[data], cycle);
      end
    end
    else begin
      slot = int'(((address - node_base) >> 3) & 44'hF);
      if (lane != slot % 4) mismatch($sformatf("node store %0d at %h on lane %0d", slot, address, lane));
    end
  endfunction

  function automatic void check_request(int lane, logic [111:0] request);
    logic [3:0] op = request[111:108];
    logic [43:0] address = request[107:64];
    logic [63:0] data = request[63:0];
    logic [63:0] old;
    requests_seen++;
    if ($isunknown(request)) begin
      mismatch($sformatf("lane %0d request has unknown bits: %h", lane, request));
      return;
    end
    if (!pass_live) begin
      mismatch($sformatf("request with no pass running: lane %0d op %0h address %h data %h", lane, op, address, data));
      return;
    end
    last_request_edge = cycle;
    case (op)
      OP_STORE64: begin
        if (capture_nodes && pass_kind == 2) begin
          if (node_word.exists(address)) begin
            mismatch($sformatf("pass %0d: second node store on lane %0d at %h data %h", pass_number, lane, address, data));
          end
          node_word[address] = data;
          node_store_edge = cycle;
          check_lane(lane, address, data);
        end
        else if (!store_expect.exists(address)) begin
          mismatch($sformatf("pass %0d: unexpected store on lane %0d at %h data %h", pass_number, lane, address, data));
        end
        else if (store_seen.exists(address)) begin
          mismatch($sformatf("pass %0d: second store on lane %0d at %h data %h", pass_number, lane, address, data));
        end
        else begin
          store_seen[address] = 1'b1;
          if (store_expect[address] !== data) begin
            mismatch($sformatf("pass %0d: store at %h on lane %0d has data %h, expected %h", pass_number, address, lane, data, store_expect[address]));
          end
          check_lane(lane, address, data);
        end
      end
      OP_ADD32: begin
        if (address[1:0] != 2'b00 || data[63:32] != 32'h0) begin
          mismatch($sformatf("pass %0d: malformed add at %h data %h", pass_number, address, data));
        end
        if (!add_expect.exists(address)) begin
          mismatch($sformatf("pass %0d: unexpected add on lane %0d at %h data %h", pass_number, lane, address, data));
        end
        else begin
          add_sum[address] = add_sum[address] + data[31:0];
        end
      end
      OP_FADD64: begin
        if (lane != 0) mismatch($sformatf("fetch-and-add on lane %0d", lane));
        if (!fadd_expect.exists(address)) begin
          mismatch($sformatf("pass %0d: fetch-and-add at %h not allowed", pass_number, address));
        end
        else if (fadd_expect[address] !== data) begin
          mismatch($sformatf("pass %0d: fetch-and-add at %h adds %h, expected %h", pass_number, address, data, fadd_expect[address]));
        end
        if (fadd_owed != 0) begin
          mismatch($sformatf("pass %0d: fetch-and-add at %h while another is outstanding", pass_number, address));
        end
        old = memory.exists(address) ? memory[address] : 64'h0;
        if (verbose) $display("cycle %0d: fetch-and-add at %h, %0d of %0d sectors taken", cycle, address, stream_next, stream_count);
        memory[address] = old + data;
        schedule_return(old);
        if (fadd_trigger_armed && stream_next >= stream_count / 4) begin
          fadd_trigger_armed = 1'b0;
          fadd_triggered = 1'b1;
          hold_returns = 1'b1;
        end
      end
      default: begin
        mismatch($sformatf("lane %0d: unknown opcode %0h at %h", lane, op, address));
      end
    endcase
  endfunction

  // port monitor
  always @(posedge clk) begin
    cycle = cycle + 1;

    if (rst_n === 1'b0) begin
      reset_edges = reset_edges + 1;
      since_release = 0;
    end
    else begin
      reset_edges = 0;
      since_release = since_release + 1;
    end

    // core in reset: the synchronizer lets three edges pass
    if (reset_edges >= 4) begin
      core_reset_seen = 1'b1;
      if (rr_ready !== 1'b0) mismatch("rr_ready not low while the core is in reset");
      if (st_valid !== 4'b0000) mismatch($sformatf("lane valid %b while the core is in reset", st_valid));
    end
    if (reset_edges == 4) begin
      pass_live = 1'b0;
      stream_on = 1'b0;
      sector_pending = 1'b0;
      strays_delivered = 0;
      edge_strays = 0;
      foreach (return_stray[i]) begin
        if (!return_stray[i]) begin
          return_stray[i] = 1'b1;
          fadd_owed--;
        end
      end
    end
    if (core_reset_seen && outputs_known && ($isunknown(rr_ready) || $isunknown(st_valid))) begin
      outputs_known = 1'b0;
      mismatch($sformatf("unknown output after reset: rr_ready %b lane valid %b", rr_ready, st_valid));
    end

    // read-return port, ignored until the first core reset has acted
    // core_rst falls after the second edge that samples rst_n high, so the core must take a return
    // at the third and drop one at the second
    if (core_reset_seen && edge_return_live && rr_valid === 1'b1 && rr_atomic === 1'b1) begin
      if (verbose) $display("cycle %0d: return at edge %0d after the core reset", cycle, since_release);
      if (since_release == 3) begin
        strays_delivered++;
        edge_strays++;
      end
    end
    else if (core_reset_seen && rr_valid === 1'b1 && rr_atomic === 1'b1) begin
      if (return_value.size() == 0) begin
        mismatch("bench delivered a return that nobody owed");
      end
      else begin
        if (verbose) $display("cycle %0d: return %h%s", cycle, return_value[0], return_stray[0] ? ", stray" : "");
        if (return_stray[0]) strays_delivered++;
        else fadd_owed--;
        void'(return_value.pop_front());
        void'(return_due.pop_front());
        void'(return_stray.pop_front());
      end
    end
    else if (core_reset_seen && rr_valid === 1'b1 && rr_ready === 1'b1) begin
      sector_edge.push_back(cycle);
      if ((pass_kind == 0) || (pass_kind == 1 && stream_next >= TABLE_SECTORS)) begin
        if (first_key_cycle < 0) first_key_cycle = cycle;
        last_key_cycle = cycle;
      end
      stream_next++;
      gap_left = source_gap;
      sector_pending = 1'b0;
    end

    // power window, counted from the first key sector
    if (pass_live && first_key_cycle >= 0) begin
      if (cycle == first_key_cycle + WINDOW_LEAD) window_from_time = $realtime;
      if (cycle == first_key_cycle + WINDOW_LEAD + WINDOW_CYCLES) window_to_time = $realtime;
    end

    if (core_reset_seen && rr_ready === 1'b1) begin
      if (pass_live) begin
        if (first_ready_edge < 0) first_ready_edge = cycle;
      end
      else begin
        mismatch("rr_ready high with no pass running");
      end
    end

    // request lanes
    if (core_reset_seen) begin
      if (!pass_live && st_valid !== 4'b0000) begin
        mismatch($sformatf("lane valid %b with no pass running", st_valid));
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (waiting[lane] && reset_edges < 3 && (st_valid[lane] !== 1'b1 || lane_request(lane) !== waiting_request[lane])) begin
          mismatch($sformatf("lane %0d request %h changed before it transferred", lane, waiting_request[lane]));
        end
        if (st_valid[lane] === 1'b1 && st_ready[lane] === 1'b1) check_request(lane, lane_request(lane));
        waiting[lane] = st_valid[lane] === 1'b1 && st_ready[lane] !== 1'b1;
        waiting_request[lane] = lane_request(lane);
      end
    end
  end

  // APB side: pready follows presetn, irq stays low while nothing is enabled
  int apb_reset_edges = 0;
  int apb_release_edges = 0;
  int irq_enable_edges = 0;
  bit register_checks = 1'b0;

  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      apb_reset_edges++;
      apb_release_edges = 0;
    end
    else begin
      apb_reset_edges = 0;
      apb_release_edges++;
    end
    irq_enable_edges++;
    if (apb_reset_edges >= 3 && pready !== 1'b0) mismatch("pready not low during APB reset");
    if (register_checks && apb_release_edges >= 4 && pready !== 1'b1) begin
      mismatch($sformatf("pready %b %0d pclk cycles after APB reset", pready, apb_release_edges));
    end
    if (apb_release_edges >= 4 && irq_enable_edges >= 3 && descriptor(REG_IRQ_ENABLE) == 32'h0 && irq !== 1'b0) begin
      mismatch($sformatf("irq %b with IRQ_ENABLE clear", irq));
    end
  end

  // source and sinks drive half a cycle after the monitor samples
  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes_held) st_ready[lane] <= 1'b0;
      else if (lane_stall_percent == 0) st_ready[lane] <= 1'b1;
      else st_ready[lane] <= (draw() % 100) >= lane_stall_percent;
    end

    edge_return_live = edge_returns && rst_n === 1'b1 && (since_release == 1 || since_release == 2);
    if (edge_return_live) begin
      rr_valid <= 1'b1;
      rr_atomic <= 1'b1;
      rr_data <= {8{32'hA5A5_5A5A}};
    end
    else if (return_value.size() != 0 && cycle >= return_due[0] && !hold_returns && rst_n === 1'b1 && since_release >= 8) begin
      rr_valid <= 1'b1;
      rr_atomic <= 1'b1;
      rr_data <= {noisy_source ? noise() : 192'h0, return_value[0]};
    end
    else if (stream_on && stream_next < stream_count && (sector_pending || (gap_left == 0
             && (source_drop_percent == 0 || (draw() % 100) >= source_drop_percent)))) begin
      // a presented sector stays until it transfers, unless a return takes its cycle
      sector_pending = 1'b1;
      rr_valid <= 1'b1;
      rr_atomic <= 1'b0;
      rr_data <= sectors[stream_first + stream_next];
    end
    else begin
      rr_valid <= 1'b0;
      rr_atomic <= noisy_source ? draw() % 2 == 1 : 1'b0;
      if (noisy_source) rr_data <= {noise(), draw(), draw(), draw(), draw()};
      if (gap_left > 0) gap_left--;
    end
  end

  // APB master
  event apb_completed;
  bit short_reset_armed = 1'b0;
  bit short_reset_done = 1'b0;

  // one process runs and checks every access, so that each inlined call stays small
  bit apb_request = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [3:0] apb_request_strobe = '0;
  bit apb_expect_error = 1'b0;
  bit apb_any_error = 1'b0;
  bit apb_check_value = 1'b0;
  logic [31:0] apb_expect_value = '0;
  logic [31:0] apb_expect_mask = '0;
  logic [31:0] apb_response_data = '0;
  logic apb_response_error = 1'b0;

  always begin
    wait (apb_request);
    if (pclk_rise_time + pclk_period - $realtime < 0.1) #0.5;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = apb_request_write;
    paddr = apb_request_address;
    pwdata = apb_request_data;
    pstrb = apb_request_write ? apb_request_strobe : 4'b0000;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    forever begin
      #3;
      if (pready === 1'b1) break;
      if (pready !== 1'b0) mismatch("pready unknown");
      @(posedge pclk);
      #1;
    end
    apb_response_data = prdata;
    apb_response_error = pslverr;
    if ($isunknown(pslverr) || (!apb_request_write && $isunknown(prdata))) begin
      mismatch($sformatf("unknown APB response at %h: prdata %h pslverr %b", apb_request_address, prdata, pslverr));
    end
    else if (!apb_any_error && pslverr !== apb_expect_error) begin
      mismatch($sformatf("%s %h at %h: pslverr %b, expected %b", apb_request_write ? "write" : "read",
                         apb_request_write ? apb_request_data : prdata, apb_request_address, pslverr, apb_expect_error));
    end
    else if ((apb_request_write || pslverr) && prdata !== 32'h0) begin
      mismatch($sformatf("prdata %h on a %s at %h", prdata, pslverr ? "refused access" : "write", apb_request_address));
    end
    else if (apb_check_value && (prdata & apb_expect_mask) !== (apb_expect_value & apb_expect_mask)) begin
      mismatch($sformatf("register %h reads %h, expected %h (mask %h)", apb_request_address, prdata, apb_expect_value, apb_expect_mask));
    end
    @(posedge pclk);
    ->apb_completed;
    #1;
    psel = 1'b0;
    penable = 1'b0;
    apb_request = 1'b0;
  end

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] write_data, logic [3:0] strobe,
                            bit expect_error, bit check_value, logic [31:0] expect_value, logic [31:0] expect_mask);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = write_data;
    apb_request_strobe = strobe;
    apb_expect_error = expect_error;
    apb_check_value = check_value;
    apb_expect_value = expect_value;
    apb_expect_mask = expect_mask;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0, logic [3:0] strobe = 4'hF);
    apb_access(1'b1, address, data, strobe, expect_error, 1'b0, '0, '0);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    apb_access(1'b0, address, '0, '0, expect_error, 1'b0, '0, '0);
    data = apb_response_data;
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    apb_access(1'b0, address, '0, '0, 1'b0, 1'b1, expected, mask);
  endtask

  task automatic write_descriptor(logic [11:0] address, logic [31:0] data);
    apb_write(address, data);
    if (address == REG_IRQ_ENABLE) irq_enable_edges = 0;
    shadow[address] = data;
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(REG_STATUS, status);
  endtask

  // the four-cycle core reset starts on the edge that completes the access before it
  always begin
    @(apb_completed);
    if (short_reset_armed) begin
      short_reset_armed = 1'b0;
      @(negedge clk);
      rst_n = 1'b0;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      short_reset_done = 1'b1;
    end
  end

  // case file reader
  typedef string words_t[$];

  function automatic words_t split(string line);
    words_t words;
    int first = -1;
    for (int i = 0; i <= line.len(); i++) begin
      byte character = (i < line.len()) ? line.getc(i) : 8'h20;
      bit blank = character == 8'h20 || character == 8'h09 || character == 8'h0A || character == 8'h0D;
      if (blank && first >= 0) begin
        words.push_back(line.substr(first, i - 1));
        first = -1;
      end
      else if (!blank && first < 0) begin
        first = i;
      end
    end
    return words;
  endfunction

  function automatic logic [255:0] hex(string text);
    logic [255:0] value = '0;
    for (int i = 0; i < text.len(); i++) begin
      byte character = text.getc(i);
      logic [3:0] digit;
      if (character >= 8'h30 && character <= 8'h39) digit = 4'(character - 8'h30);
      else if (character >= 8'h61 && character <= 8'h66) digit = 4'(character - 8'h61 + 10);
      else if (character >= 8'h41 && character <= 8'h46) digit = 4'(character - 8'h41 + 10);
      else begin
        $display("case file: bad hex field '%s'", text);
        mismatches++;
        digit = 4'h0;
      end
      value = {value[251:0], digit};
    end
    return value;
  endfunction

  function automatic int open_pass(int k);
    pass_k.push_back(k);
    pass_sector_first.push_back(sectors.size());
    pass_sector_count.push_back(0);
    pass_expect_first.push_back(expects.size());
    pass_expect_count.push_back(0);
    pass_root_kind.push_back(0);
    pass_root_ref.push_back('0);
    pass_root_bounds.push_back('0);
    pass_error.push_back(0);
    steps.push_back('{kind: "P", address: '0, data: 64'(pass_k.size() - 1)});
    return pass_k.size() - 1;
  endfunction

  function automatic void push_expect(int pass, logic [3:0] op, logic [43:0] address, logic [63:0] data);
    expects.push_back('{op: op, address: address, data: data});
    pass_expect_count[pass]++;
  endfunction

  task automatic load_case(string name);
    int file;
    string line;
    words_t words;
    int pass = -1;
    int lines = 0;
    file = $fopen({case_folder, "/", name, ".txt"}, "r");
    if (file == 0) begin
      $display("cannot open %s/%s.txt", case_folder, name);
      mismatches++;
      finish_run();
    end
    while ($fgets(line, file) != 0) begin
      lines++;
      words = split(line);
      if (words.size() == 0 || words[0].getc(0) == 8'h23) continue;
      case (words[0])
        "D": steps.push_back('{kind: "D", address: 44'(hex(words[1])), data: 64'(hex(words[2]))});
        "C": steps.push_back('{kind: "C", address: 44'(hex(words[1])), data: 64'(hex(words[2]))});
        "N": begin
          if (words.size() >= 3 && words[1] == "error") begin
            if (pass >= 0) pass_error[pass] = words[2].atoi();
          end
        end
        "P": begin
          if (hex(words[1]) == 0) steps.push_back('{kind: "B", address: '0, data: '0});
          pass = open_pass(int'(hex(words[1])));
        end
        "S": begin
          sectors.push_back(hex(words[1]));
          pass_sector_count[pass]++;
        end
        "E": push_expect(pass, 4'(hex(words[1])), 44'(hex(words[2])), 64'(hex(words[3])));
        "R": begin
          if (words.size() >= 8) begin
            pass_root_kind[pass] = 2;
            pass_root_ref[pass] = 64'(hex(words[1]));
            for (int i = 0; i < 6; i++) pass_root_bounds[pass][32 * i +: 32] = 32'(hex(words[2 + i]));
          end
          else begin
            pass_root_kind[pass] = 1;
          end
        end
        "W": pass = -1;
        default: begin
          $display("case file %s line %0d: unknown record '%s'", name, lines, words[0]);
          mismatches++;
        end
      endcase
    end
    $fclose(file);
    if (pass >= 0) begin
      $display("case file %s ends inside pass %0d", name, pass_k[pass]);
      mismatches++;
    end
    if (pass_k.size() == 0) begin
      $display("case file %s holds no pass", name);
      mismatches++;
    end
    $display("case %s: %0d passes, %0d sectors, %0d expected requests", name, pass_k.size(), sectors.size(), expects.size());
  endtask

  // pass bookkeeping
  function automatic longint block_length_now();
    longint n = longint'(descriptor(REG_N));
    longint s = longint'(descriptor(REG_S));
    longint p = longint'(descriptor(REG_PART) & 32'h7);
    longint start = p * s;
    if (n <= start) return 0;
    return (n - start < s) ? n - start : s;
  endfunction

  function automatic void prepare_pass(int pass);
    expect_t item;
    int k = pass_k[pass];
    logic [63:0] key;
    int expected_sectors;

    pass_number = k;
    pass_kind = (k == 0) ? 0 : (k <= SORT_PASSES) ? 1 : 2;
    block_start = longint'(descriptor(REG_S)) * longint'(descriptor(REG_PART) & 32'h7);
    block_length = block_length_now();
    key_count = longint'(descriptor(REG_N));
    key_base = descriptor_base(REG_KEY_BASE);
    out_base = (k % 2 == 1) ? descriptor_base(REG_ALT_BASE) : descriptor_base(REG_KEY_BASE);
    node_base = descriptor_base(REG_NODE_BASE);

    expected_sectors = (pass_kind == 0) ? int'((block_length + 1) / 2)
                     : (pass_kind == 1) ? TABLE_SECTORS + int'((block_length + 3) / 4) : int'(block_length);
    if (expected_sectors != pass_sector_count[pass]) begin
      mismatch($sformatf("case gives pass %0d %0d sectors, the descriptor %0d", k, pass_sector_count[pass], expected_sectors));
    end

    store_expect.delete();
    store_seen.delete();
    node_word.delete();
    node_store_edge = -1;
    add_expect.delete();
    add_sum.delete();
    fadd_expect.delete();
    key_sector.delete();
    key_slot.delete();
    for (int i = 0; i < pass_expect_count[pass]; i++) begin
      item = expects[pass_expect_first[pass] + i];
      case (item.op)
        OP_STORE64: begin
          if (store_expect.exists(item.address)) mismatch($sformatf("case lists the store at %h twice", item.address));
          store_expect[item.address] = item.data;
        end
        OP_ADD32: begin
          if (!add_expect.exists(item.address)) begin
            add_expect[item.address] = 32'h0;
            add_sum[item.address] = 32'h0;
          end
          add_expect[item.address] = add_expect[item.address] + item.data[31:0];
        end
        OP_FADD64: fadd_expect[item.address] = item.data;
        default: mismatch($sformatf("case has an expected request with opcode %0h", item.op));
      endcase
    end
    if (pass_kind == 1) begin
      for (int s = TABLE_SECTORS; s < pass_sector_count[pass]; s++) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (longint'((s - TABLE_SECTORS) * 4 + slot) < block_length) begin
            key = sectors[pass_sector_first[pass] + s][64 * slot +: 64];
            key_sector[key] = s;
            key_slot[key] = slot;
          end
        end
      end
    end

    stream_first = pass_sector_first[pass];
    stream_count = pass_sector_count[pass];
    stream_next = 0;
    gap_left = 0;
    sector_pending = 1'b0;
    sector_edge.delete();
    first_ready_edge = -1;
    last_request_edge = -1;
    lane_last_sector = '{4{-1}};
    first_key_cycle = -1;
    last_key_cycle = -1;
    window_from_time = -1.0;
    window_to_time = -1.0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic longint pass_budget(int pass);
    return 10000 + 30 * longint'(pass_sector_count[pass]) + 5 * longint'(pass_expect_count[pass]);
  endfunction

  task automatic start_pass(int pass, bit check_after = 1'b1);
    logic [31:0] status;
    prepare_pass(pass);
    memory_at_start = memory;
    pass_live = 1'b1;
    stream_on = 1'b1;
    apb_write(REG_START, 32'(pass_k[pass]));
    if (check_after) begin
      read_status(status);
      if (status[BUSY] !== 1'b1 || status[DONE] !== 1'b0 || status[REFUSED] !== 1'b0 || status[11:8] !== 4'(pass_k[pass])) begin
        mismatch($sformatf("STATUS straight after START %0d is %h", pass_k[pass], status));
      end
    end
  endtask

  task automatic wait_idle(longint budget, output logic [31:0] status);
    longint deadline = cycle + budget;
    forever begin
      read_status(status);
      if (status[BUSY] === 1'b0) break;
      if (cycle > deadline) begin
        mismatch($sformatf("pass %0d did not complete in %0d cycles: STATUS %h, %0d of %0d sectors taken", pass_number, budget, status, stream_next, stream_count));
        finish_run();
      end
    end
  endtask

  task automatic check_pass_requests(int pass);
    int missing = 0;
    if (stream_next != stream_count) begin
      mismatch($sformatf("pass %0d completed after %0d of %0d sectors", pass_number, stream_next, stream_count));
    end
    foreach (store_expect[address]) begin
      if (!store_seen.exists(address)) begin
        missing++;
        if (missing <= 5) mismatch($sformatf("pass %0d: no store at %h (data %h)", pass_number, address, store_expect[address]));
      end
    end
    if (missing > 5) mismatch($sformatf("pass %0d: %0d stores missing in all", pass_number, missing));
    foreach (add_expect[address]) begin
      if (add_sum[address] !== add_expect[address]) begin
        mismatch($sformatf("pass %0d: adds at %h sum to %h, expected %h", pass_number, address, add_sum[address], add_expect[address]));
      end
    end
  endtask

  task automatic finish_pass(int pass, bit expect_refused = 1'b0);
    logic [31:0] status;
    logic [31:0] value;
    logic [63:0] root_ref;
    logic [31:0] bound;
    longint budget = pass_budget(pass);
    longint deadline = cycle + budget;

    if (descriptor(REG_IRQ_ENABLE) & 32'h1) begin
      while (irq !== 1'b1) begin
        @(negedge clk);
        if (cycle > deadline) begin
          mismatch($sformatf("pass %0d raised no interrupt in %0d cycles", pass_number, budget));
          finish_run();
        end
      end
    end
    wait_idle(budget, status);
    pass_live = 1'b0;
    stream_on = 1'b0;

    if (status[DONE] !== 1'b1 || status[ABORTED] !== 1'b0 || status[REFUSED] !== expect_refused
        || status[CORE_READY] !== 1'b1 || status[11:8] !== 4'(pass_k[pass])) begin
      mismatch($sformatf("STATUS at the end of pass %0d is %h", pass_number, status));
    end
    if (status[ERROR] !== (pass_error[pass] != 0)) begin
      mismatch($sformatf("pass %0d: STATUS error %b, expected %0d", pass_number, status[ERROR], pass_error[pass]));
    end
    if (fadd_owed != 0) begin
      mismatch($sformatf("pass %0d completed with %0d fetch-and-add returns still owed", pass_number, fadd_owed));
    end
    check_pass_requests(pass);

    // root, kept from the last tree pass by the other passes
    if (pass_root_kind[pass] == 0 && status[ROOT_VALID] !== root_valid_expected) begin
      mismatch($sformatf("pass %0d: root_valid %b, the last tree pass left %b", pass_number, status[ROOT_VALID], root_valid_expected));
    end
    if (pass_k[pass] == TREE_PASS) root_valid_expected = pass_root_kind[pass] == 2;
    if (pass_root_kind[pass] == 1 && status[ROOT_VALID] !== 1'b0) begin
      mismatch($sformatf("pass %0d: root_valid set, the case has no root", pass_number));
    end
    if (pass_root_kind[pass] == 2) begin
      if (status[ROOT_VALID] !== 1'b1) mismatch($sformatf("pass %0d: root_valid clear", pass_number));
      apb_read(REG_ROOT_REF, value);
      root_ref[31:0] = value;
      apb_read(REG_ROOT_REF + 12'h4, value);
      root_ref[63:32] = value;
      if (root_ref !== pass_root_ref[pass]) begin
        mismatch($sformatf("root reference %h, expected %h", root_ref, pass_root_ref[pass]));
      end
      for (int i = 0; i < 6; i++) begin
        apb_read(REG_ROOT_BOUNDS + 12'(4 * i), bound);
        if (bound !== pass_root_bounds[pass][32 * i +: 32]) begin
          mismatch($sformatf("root bound %0d is %h, expected %h", i, bound, pass_root_bounds[pass][32 * i +: 32]));
        end
      end
    end

    apb_read(REG_STRAY_RETURNS, value);
    if (value[15:0] !== 16'(strays_delivered > 65535 ? 65535 : strays_delivered)) begin
      mismatch($sformatf("STRAY_RETURNS is %0d after pass %0d, %0d returns were delivered with none outstanding", value[15:0], pass_number, strays_delivered));
    end

    // interrupt status
    apb_read(REG_IRQ_STATUS, value);
    if (value[0] !== 1'b1) mismatch($sformatf("IRQ_STATUS %h after pass %0d, done not set", value, pass_number));
    if (value[2] !== (pass_error[pass] != 0)) begin
      mismatch($sformatf("IRQ_STATUS %h after pass %0d, error expected %0d", value, pass_number, pass_error[pass]));
    end
    apb_write(REG_IRQ_STATUS, 32'h7);
    apb_read(REG_IRQ_STATUS, value);
    if (value[2:0] !== 3'b000) mismatch($sformatf("IRQ_STATUS %h after clearing", value));
    if (irq !== 1'b0) mismatch("irq still high after IRQ_STATUS was cleared");

    done_build.push_back(build_number);
    done_k.push_back(pass_k[pass]);
    done_cycles.push_back((first_ready_edge < 0 || last_request_edge < first_ready_edge) ? 0 : last_request_edge - first_ready_edge + 1);
    done_keys.push_back(block_length);
    done_key_cycles.push_back(first_key_cycle < 0 ? 0 : last_key_cycle - first_key_cycle + 1);
    done_window_from.push_back(window_from_time);
    done_window_to.push_back(window_to_time);
    $display("pass %0d done: %0d sectors, %0d requests, %0d cycles, key latency max %0d",
             pass_number, stream_count, requests_seen, done_cycles[done_cycles.size() - 1], latency_max);
    requests_seen = 0;
  endtask

  // start_pass and finish_pass run in this process alone, because Verilator would inline them at every
  // call and the bench would take minutes to compile
  int control_pass = 0;
  bit control_start = 1'b0;
  bit control_finish = 1'b0;
  bit control_check_after = 1'b1;
  bit control_expect_refused = 1'b0;
  bit control_busy = 1'b0;

  always begin
    wait (control_busy);
    if (control_start) start_pass(control_pass, control_check_after);
    if (control_finish) finish_pass(control_pass, control_expect_refused);
    control_busy = 1'b0;
  end

  task automatic pass_control(int pass, bit start, bit finish, bit check_after = 1'b1, bit expect_refused = 1'b0);
    control_pass = pass;
    control_start = start;
    control_finish = finish;
    control_check_after = check_after;
    control_expect_refused = expect_refused;
    control_busy = 1'b1;
    wait (!control_busy);
  endtask

  task automatic run_pass(int pass);
    pass_control(pass, 1'b1, 1'b1);
  endtask

  // resets
  task automatic core_reset(int edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int edges);
    root_valid_expected = 1'b0;
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (edges) @(posedge pclk);
    #1;
    presetn = 1'b1;
  endtask

  task automatic wait_core_ready(longint budget = 4000);
    logic [31:0] status;
    longint deadline = cycle + budget;
    forever begin
      read_status(status);
      if (status[CORE_READY] === 1'b1 && status[BUSY] === 1'b0) break;
      if (cycle > deadline) begin
        mismatch($sformatf("core not ready %0d cycles after reset: STATUS %h", budget, status));
        finish_run();
      end
    end
  endtask

  // after a core reset: START in the first cycle, then wait until ready. A reset shorter than the
  // synchronizer delay may let that START be accepted, and it must then be aborted without running.
  task automatic after_core_reset(int k, bit expect_aborted, bit short_reset = 1'b0);
    logic [31:0] status;
    logic refused;
    apb_access(1'b1, REG_START, 32'(k), 4'hF, 1'b1, 1'b0, '0, '0);
    refused = apb_response_error;
    $display("START in the first cycle after the core reset %s", refused === 1'b1 ? "refused" : "accepted");
    if (refused !== 1'b1 && !short_reset) mismatch("START in the first cycle after a core reset was accepted");
    read_status(status);
    if (refused === 1'b1 && status[REFUSED] !== 1'b1) begin
      mismatch($sformatf("START in the first cycle after a core reset not marked refused: STATUS %h", status));
    end
    wait_core_ready();
    read_status(status);
    if (status[ABORTED] !== (expect_aborted || refused !== 1'b1) || (expect_aborted && status[DONE] !== 1'b0)) begin
      mismatch($sformatf("STATUS %h after the core reset, aborted expected %b", status, expect_aborted));
    end
    check_register(REG_IRQ_STATUS, (expect_aborted || refused !== 1'b1) ? 32'h2 : 32'h0, 32'h2);
  endtask

  task automatic fence(longint budget = 5000);
    longint deadline = cycle + budget;
    hold_returns = 1'b0;
    while (return_value.size() != 0) begin
      @(negedge clk);
      if (cycle > deadline) begin
        mismatch("returns owed by the bench were not delivered");
        finish_run();
      end
    end
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1;
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
  endtask

  // case replay
  task automatic do_step(int index);
    step_t step = steps[index];
    case (step.kind)
      "D": write_descriptor(step.address[11:0], step.data[31:0]);
      "C": memory[step.address] = step.data;
      "B": build_number++;
      default: ;
    endcase
  endtask

  task automatic run_case();
    for (int i = 0; i < steps.size(); i++) begin
      if (steps[i].kind == "P") run_pass(int'(steps[i].data));
      else do_step(i);
    end
  endtask

  // runs

  // The window must end at least WINDOW_TAIL cycles before the pass's last key sector, so that it
  // never holds the end of the key stream.
  task automatic print_power_window(string prefix, int build, int k);
    longint needed = WINDOW_LEAD + WINDOW_CYCLES + WINDOW_TAIL;
    for (int i = 0; i < done_k.size(); i++) begin
      if (done_build[i] == build && done_k[i] == k) begin
        if (done_key_cycles[i] < needed || done_window_to[i] < 0.0) begin
          mismatch($sformatf("pass %0d of build %0d streams keys for %0d cycles, the %s window needs %0d",
                             k, build, done_key_cycles[i], prefix, needed));
          return;
        end
        $display("FIGURE %s_from_ns %0.3f", prefix, done_window_from[i]);
        $display("FIGURE %s_to_ns %0.3f", prefix, done_window_to[i]);
        return;
      end
    end
    mismatch($sformatf("no sort pass %0d in build %0d for the %s window", k, build, prefix));
  endtask

  task automatic run_workload();
    longint cycles[2];
    longint keys[2];
    run_case();
    cycles = '{0, 0};
    keys = '{0, 0};
    for (int i = 0; i < done_k.size(); i++) begin
      if (done_build[i] >= 0 && done_build[i] < 2 && done_k[i] <= SORT_PASSES) begin
        cycles[done_build[i]] += done_cycles[i];
        if (done_k[i] == 0) keys[done_build[i]] = done_keys[i];
      end
    end
    $display("FIGURE sort_keys_small %0d", keys[0]);
    $display("FIGURE sort_cycles_small %0d", cycles[0]);
    $display("FIGURE sort_keys_large %0d", keys[1]);
    $display("FIGURE sort_cycles_large %0d", cycles[1]);
    $display("FIGURE sort_latency_max %0d", latency_max);
    print_power_window("power", 2, 3);
  endtask

  task automatic run_idle();
    logic [31:0] status;
    write_descriptor(REG_N, 32'd16384);
    write_descriptor(REG_S, 32'd2048);
    write_descriptor(REG_PART, 32'h0000_0803);
    write_descriptor(REG_KEY_BASE, 32'h0);
    write_descriptor(REG_KEY_BASE + 12'h4, 32'h812);
    write_descriptor(REG_ALT_BASE, 32'h0);
    write_descriptor(REG_ALT_BASE + 12'h4, 32'h834);
    write_descriptor(REG_TABLE_BASE, 32'h0001_0000);
    write_descriptor(REG_TABLE_BASE + 12'h4, 32'h856);
    wait_cycles(WINDOW_LEAD);
    $display("FIGURE idle_from_ns %0.3f", $realtime);
    wait_cycles(WINDOW_CYCLES);
    $display("FIGURE idle_to_ns %0.3f", $realtime);
    read_status(status);
    if (status[BUSY] !== 1'b0 || status[DONE] !== 1'b0 || status[CORE_READY] !== 1'b1 || status[CORE_ACTIVE] !== 1'b0) begin
      mismatch($sformatf("STATUS %h after the idle window", status));
    end
  endtask

  task automatic run_quarter();
    run_case();
    print_power_window("quarter", 0, 3);
  endtask

  task automatic run_tree_figures();
    longint cycles = 0;
    longint primitives = 0;
    run_case();
    for (int i = 0; i < done_k.size(); i++) begin
      if (done_k[i] == TREE_PASS) begin
        cycles += done_cycles[i];
        primitives += done_keys[i];
      end
    end
    $display("FIGURE tree_cycles %0d", cycles);
    $display("FIGURE tree_primitives %0d", primitives);
  endtask

  // depth limit
  // A tree pass of one primitive must end with the error, no root and no node. Only kookaburra_depth_tb runs
  // it, because that bench presets level 15 to seven children after the pass starts.
  task automatic run_tree_limit();
    logic [43:0] counter_base = 44'h8F0_0000_0100;
    int pass;
    write_descriptor(REG_IRQ_ENABLE, 32'h7);
    write_descriptor(REG_N, 32'd1);
    write_descriptor(REG_S, 32'd4);
    write_descriptor(REG_PART, 32'h0000_0100);
    write_descriptor(REG_CHUNK, 32'd2);
    write_descriptor(REG_KEY_BASE, 32'h0);
    write_descriptor(REG_KEY_BASE + 12'h4, 32'h812);
    write_descriptor(REG_NODE_BASE + 12'h4, 32'hA00);
    write_descriptor(REG_COUNTER_BASE, counter_base[31:0]);
    write_descriptor(REG_COUNTER_BASE + 12'h4, 32'(counter_base[43:32]));

    // chunks of level 0 and of the preset level 15 may be requested before the error
    pass = synthetic_pass(TREE_PASS, 1, 0, 1, 44'h0);
    pass_error[pass] = 1;
    push_expect(pass, OP_FADD64, counter_base, 64'd2);
    push_expect(pass, OP_FADD64, counter_base + 44'(8 * 15), 64'd2);
    run_pass(pass);
  endtask

  task automatic run_reset_core();
    bit between_done = 1'b0;
    bit sort_done = 1'b0;
    bit short_done = 1'b0;
    bit tree_done = 1'b0;
    int pass;
    int k;
    longint deadline;
    for (int i = 0; i < steps.size(); i++) begin
      if (steps[i].kind != "P") begin
        do_step(i);
        continue;
      end
      pass = int'(steps[i].data);
      k = pass_k[pass];

      if (k == 1 && !between_done) begin
        between_done = 1'b1;
        $display("core reset between passes");
        core_reset(24);
        after_core_reset(k, 1'b0);
        run_pass(pass);
      end
      else if (k == 2 && !sort_done) begin
        sort_done = 1'b1;
        pass_control(pass, 1'b1, 1'b0);
        deadline = cycle + pass_budget(pass);
        while (stream_next < (stream_count + TABLE_SECTORS) / 2 && cycle < deadline) @(negedge clk);
        $display("core reset in sort pass %0d after %0d of %0d sectors", k, stream_next, stream_count);
        core_reset(24);
        after_core_reset(k, 1'b1);
        fence();
        run_pass(pass);
      end
      else if (k == 4 && !short_done) begin
        short_done = 1'b1;
        short_reset_done = 1'b0;
        short_reset_armed = 1'b1;
        pass_control(pass, 1'b1, 1'b0, 1'b0);
        wait (short_reset_done);
        $display("four-cycle core reset after START of pass %0d", k);
        after_core_reset(k, 1'b1, 1'b1);
        fence();
        run_pass(pass);
      end
      else if (k == TREE_PASS && !tree_done) begin
        tree_done = 1'b1;
        fadd_triggered = 1'b0;
        fadd_trigger_armed = 1'b1;
        pass_control(pass, 1'b1, 1'b0);
        deadline = cycle + pass_budget(pass);
        while (!fadd_triggered && stream_next < stream_count && cycle < deadline) @(negedge clk);
        repeat (500) if (!fadd_triggered) @(negedge clk);
        if (!fadd_triggered) begin
          fadd_trigger_armed = 1'b0;
          mismatch("no fetch-and-add after the first quarter of the tree pass, so the reset was not placed");
          pass_control(pass, 1'b0, 1'b1);
        end
        else begin
          wait_cycles(3);
          $display("core reset in the tree pass with a fetch-and-add outstanding, after %0d of %0d sectors", stream_next, stream_count);
          core_reset(24);
          hold_returns = 1'b0;
          after_core_reset(k, 1'b1);
          fence();
          memory = memory_at_start;
          run_pass(pass);
          if (strays_delivered - edge_strays != 1) begin
            mismatch($sformatf("%0d late stray returns delivered, the test needs one", strays_delivered - edge_strays));
          end
        end
      end
      else begin
        run_pass(pass);
      end
    end
    if (!(between_done && sort_done && short_done && tree_done)) begin
      mismatch("the case lacks a pass that the core reset test needs");
    end
  endtask

  task automatic replay_descriptor();
    foreach (shadow[address]) apb_write(address, shadow[address]);
  endtask

  task automatic run_reset_apb();
    bit between_done = 1'b0;
    bit mid_done = 1'b0;
    bit active_seen;
    int pass;
    int k;
    logic [31:0] status;
    logic [31:0] value;
    longint deadline;
    for (int i = 0; i < steps.size(); i++) begin
      if (steps[i].kind != "P") begin
        do_step(i);
        continue;
      end
      pass = int'(steps[i].data);
      k = pass_k[pass];

      if (k == 1 && !between_done) begin
        between_done = 1'b1;
        $display("APB reset between passes");
        apb_reset(3);
        apb_write(REG_N, descriptor(REG_N));
        check_register(REG_N, descriptor(REG_N));
        read_status(status);
        if (status[BUSY] !== 1'b0 || status[DONE] !== 1'b0 || status[CORE_READY] !== 1'b1) begin
          mismatch($sformatf("STATUS %h after the APB reset", status));
        end
        replay_descriptor();
        run_pass(pass);
      end
      else if (k == 3 && !mid_done) begin
        mid_done = 1'b1;
        source_drop_percent = 75;
        pass_control(pass, 1'b1, 1'b0);
        deadline = cycle + pass_budget(pass);
        while (stream_next < 8 && cycle < deadline) @(negedge clk);
        $display("APB reset in pass %0d after %0d of %0d sectors", k, stream_next, stream_count);
        apb_reset(3);
        read_status(status);
        if (status[BUSY] !== 1'b0 || status[DONE] !== 1'b0) begin
          mismatch($sformatf("STATUS %h in the first cycle after the APB reset", status));
        end

        // a valid START is refused while the pass outlives the reset
        replay_descriptor();
        read_status(status);
        if (status[CORE_ACTIVE] !== 1'b1) mismatch($sformatf("STATUS %h, pass %0d ended before the START", status, k));
        refuse_start(k + 1, "core_active set");
        active_seen = 1'b0;
        forever begin
          read_status(status);
          if (status[CORE_ACTIVE] === 1'b1) active_seen = 1'b1;
          if (status[BUSY] !== 1'b0 || status[DONE] !== 1'b0) begin
            mismatch($sformatf("STATUS %h while a pass outlives the APB reset", status));
          end
          if (active_seen && status[CORE_ACTIVE] === 1'b0) break;
          if (cycle > deadline) begin
            mismatch($sformatf("pass %0d still active %0d cycles after the APB reset (core_active seen %b)", k, pass_budget(pass), active_seen));
            finish_run();
          end
        end
        source_drop_percent = 0;
        pass_live = 1'b0;
        stream_on = 1'b0;
        check_pass_requests(pass);
        wait_cycles(100);
        read_status(status);
        if (status[BUSY] !== 1'b0 || status[DONE] !== 1'b0 || status[CORE_ACTIVE] !== 1'b0 || status[ABORTED] !== 1'b0) begin
          mismatch($sformatf("STATUS %h after the pass that outlived the APB reset", status));
        end
        apb_read(REG_IRQ_STATUS, value);
        if (value[2:0] !== 3'b000) mismatch($sformatf("IRQ_STATUS %h after an APB reset", value));
        replay_descriptor();
      end
      else begin
        run_pass(pass);
      end
    end
    if (!(between_done && mid_done)) mismatch("the case lacks a pass that the APB reset test needs");
  endtask

  // register tests
  typedef struct packed {
    logic [11:0] address;
    logic [31:0] mask;
  } register_t;

  register_t writable[$];

  localparam logic [11:0] UNMAPPED[13] = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h078, 12'h07C, 12'h090,
                                          12'h0BC, 12'h0E0, 12'h100, 12'h400, 12'h800, 12'hFFC};

  function automatic void add_writable(logic [11:0] address, logic [31:0] mask);
    register_t entry;
    entry.address = address;
    entry.mask = mask;
    writable.push_back(entry);
  endfunction

  function automatic int synthetic_pass(int k, int sector_count, longint p, longint count, logic [43:0] table_base);
    int pass = open_pass(k);
    void'(steps.pop_back());
    for (int i = 0; i < sector_count; i++) begin
      sectors.push_back('0);
      pass_sector_count[pass]++;
    end
    if (k <= SORT_PASSES - 1) begin
      for (int c = 0; c < TABLE_SECTORS; c++) begin
        if (c % count == p) begin
          for (int m = 0; m < 4; m++) begin
            push_expect(pass, OP_STORE64, table_base + 44'(1024 * ((k + 2) % 3) + 32 * c + 8 * m), 64'h0);
          end
        end
      end
    end
    pass_root_kind[pass] = (k == TREE_PASS) ? 1 : 0;
    return pass;
  endfunction

  task automatic refuse_start(int k, string reason);
    logic [31:0] status_before;
    logic [31:0] status_after;
    read_status(status_before);
    apb_write(REG_START, 32'(k), 1'b1);
    read_status(status_after);
    if (status_after[REFUSED] !== 1'b1 || status_after[BUSY] !== status_before[BUSY] || status_after[DONE] !== status_before[DONE]
        || status_after[ABORTED] !== status_before[ABORTED] || status_after[11:8] !== status_before[11:8]) begin
      mismatch($sformatf("START %0d with %s: STATUS %h before, %h after", k, reason, status_before, status_after));
    end
  endtask

  task automatic run_apb();
    logic [31:0] value;
    logic [31:0] status;
    logic [11:0] unmapped[$];
    logic [11:0] read_only[$];
    logic [43:0] table_base = 44'h856_0001_0000;
    int encode_pass;
    int sort_pass;
    int last_pass;
    int tree_pass;

    add_writable(REG_IRQ_ENABLE, 32'h7);
    add_writable(REG_N, 32'hFFFF_FFFF);
    add_writable(REG_S, 32'hFFFF_FFFF);
    add_writable(REG_PART, 32'h0000_0F07);
    add_writable(REG_CHUNK, 32'h0000_FFFF);
    for (logic [11:0] base = REG_KEY_BASE; base <= REG_COUNTER_BASE; base += 12'h8) begin
      add_writable(base, 32'hFFFF_FFFF);
      add_writable(base + 12'h4, 32'h0000_0FFF);
    end
    add_writable(REG_MIN_X, 32'hFFFF_FFFF);
    add_writable(REG_MIN_Y, 32'hFFFF_FFFF);
    add_writable(REG_MIN_Z, 32'hFFFF_FFFF);
    add_writable(REG_SCALE, 32'h00FF_FFFF);
    read_only.push_back(REG_ID);
    read_only.push_back(REG_STATUS);
    read_only.push_back(REG_STRAY_RETURNS);
    for (int i = 0; i < 8; i++) read_only.push_back(REG_ROOT_REF + 12'(4 * i));
    for (int i = 0; i < 13; i++) unmapped.push_back(UNMAPPED[i]);

    // reset values
    check_register(REG_ID, ID_VALUE);
    check_register(REG_ID | 12'h3, ID_VALUE);
    check_register(REG_START, 32'h0);
    check_register(REG_STATUS, 32'h0000_0008);
    check_register(REG_IRQ_STATUS, 32'h0);
    foreach (writable[i]) check_register(writable[i].address, 32'h0);
    foreach (read_only[i]) if (read_only[i] != REG_ID && read_only[i] != REG_STATUS) check_register(read_only[i], 32'h0);

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, 1'b1);
      if (value !== 32'h0) mismatch($sformatf("unmapped %h reads %h", unmapped[i], value));
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end

    // read and write
    foreach (writable[i]) begin
      apb_write(writable[i].address, 32'hFFFF_FFFF);
      check_register(writable[i].address, writable[i].mask);
      apb_write(writable[i].address, 32'h5A5A_A5A5);
      check_register(writable[i].address, 32'h5A5A_A5A5 & writable[i].mask);
      if (writable[i].address != REG_IRQ_ENABLE) begin
        apb_write(writable[i].address, 32'h1234_5678, 1'b0, 4'b0101);
        check_register(writable[i].address, 32'h5A34_A578 & writable[i].mask);
        apb_write(writable[i].address, 32'hCAFE_0000, 1'b0, 4'b1000);
        check_register(writable[i].address, 32'hCA34_A578 & writable[i].mask);
      end
      apb_write(writable[i].address, 32'h0);
    end
    foreach (unmapped[i]) apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    foreach (writable[i]) check_register(writable[i].address, 32'h0);

    // read-only registers refuse writes
    foreach (read_only[i]) apb_write(read_only[i], 32'hFFFF_FFFF, 1'b1);
    check_register(REG_ID, ID_VALUE);
    check_register(REG_STATUS, 32'h0000_0008);
    foreach (read_only[i]) if (read_only[i] != REG_ID && read_only[i] != REG_STATUS) check_register(read_only[i], 32'h0);
    apb_write(REG_START, 32'h0, 1'b1);
    check_register(REG_STATUS, 32'h0000_0018);

    // an empty block: p = 1 of P = 2 with N = 4, S = 4
    write_descriptor(REG_N, 32'd4);
    write_descriptor(REG_S, 32'd4);
    write_descriptor(REG_PART, 32'h0000_0201);
    write_descriptor(REG_CHUNK, 32'd0);
    write_descriptor(REG_KEY_BASE, 32'h0);
    write_descriptor(REG_KEY_BASE + 12'h4, 32'h812);
    write_descriptor(REG_ALT_BASE, 32'h0);
    write_descriptor(REG_ALT_BASE + 12'h4, 32'h834);
    write_descriptor(REG_TABLE_BASE, table_base[31:0]);
    write_descriptor(REG_TABLE_BASE + 12'h4, 32'(table_base[43:32]));
    write_descriptor(REG_NODE_BASE + 12'h4, 32'hA00);
    write_descriptor(REG_COUNTER_BASE, 32'h100);
    write_descriptor(REG_COUNTER_BASE + 12'h4, 32'h8F0);

    // refused descriptors
    refuse_start(TREE_PASS + 1, "pass after the tree pass");
    refuse_start(15, "pass 15");
    refuse_start(TREE_PASS, "chunk_nodes 0");
    apb_write(REG_S, 32'd6);
    refuse_start(0, "S = 6");
    apb_write(REG_S, 32'd5);
    refuse_start(1, "S = 5");
    apb_write(REG_S, 32'd4);
    apb_write(REG_PART, 32'h0000_0001);
    refuse_start(0, "P = 0");
    apb_write(REG_PART, 32'h0000_0901);
    refuse_start(0, "P = 9");
    apb_write(REG_PART, 32'h0000_0F01);
    refuse_start(0, "P = 15");
    apb_write(REG_PART, 32'h0000_0202);
    refuse_start(0, "p = P");
    apb_write(REG_PART, 32'h0000_0407);
    refuse_start(0, "p = 7 of P = 4");
    apb_write(REG_PART, 32'h0000_0201);
    apb_write(REG_N, 32'd9);
    refuse_start(0, "N > P * S");
    apb_write(REG_N, 32'd4);

    // encode with lanes held: busy, refusals and descriptor writes while busy
    encode_pass = synthetic_pass(0, 0, 1, 2, table_base);
    sort_pass = synthetic_pass(1, TABLE_SECTORS, 1, 2, table_base);
    last_pass = synthetic_pass(SORT_PASSES, TABLE_SECTORS, 1, 2, table_base);
    tree_pass = synthetic_pass(TREE_PASS, 0, 1, 2, table_base);
    write_descriptor(REG_IRQ_ENABLE, 32'h1);
    lanes_held = 1'b1;
    pass_control(encode_pass, 1'b1, 1'b0);
    refuse_start(0, "a pass busy");
    apb_write(REG_N, 32'd5, 1'b1);
    check_register(REG_N, 32'd4);
    apb_write(REG_CHUNK, 32'd3, 1'b1);
    check_register(REG_CHUNK, 32'd0);
    wait_cycles(100);
    read_status(status);
    if (status[BUSY] !== 1'b1 || status[DONE] !== 1'b0 || irq !== 1'b0) begin
      mismatch($sformatf("STATUS %h irq %b with the lanes held", status, irq));
    end
    lanes_held = 1'b0;
    pass_control(encode_pass, 1'b0, 1'b1, 1'b1, 1'b1);

    // masked interrupt
    write_descriptor(REG_IRQ_ENABLE, 32'h0);
    pass_control(sort_pass, 1'b1, 1'b0);
    wait_idle(pass_budget(sort_pass), status);
    wait_cycles(20);
    if (irq !== 1'b0) mismatch("irq high with IRQ_ENABLE clear");
    check_register(REG_IRQ_STATUS, 32'h1, 32'h7);
    write_descriptor(REG_IRQ_ENABLE, 32'h1);
    wait_cycles(20);
    if (irq !== 1'b1) mismatch("irq low with IRQ_STATUS done and IRQ_ENABLE done set");
    write_descriptor(REG_IRQ_ENABLE, 32'h0);
    pass_control(sort_pass, 1'b0, 1'b1);

    // last sort pass zeroes nothing, tree of an empty block has no root
    run_pass(last_pass);
    write_descriptor(REG_CHUNK, 32'd2);
    run_pass(tree_pass);

    // core reset while busy: aborted and its interrupt
    write_descriptor(REG_IRQ_ENABLE, 32'h2);
    lanes_held = 1'b1;
    pass_control(encode_pass, 1'b1, 1'b0);
    wait_cycles(50);
    core_reset(24);
    lanes_held = 1'b0;
    after_core_reset(0, 1'b1);
    if (irq !== 1'b1) mismatch("irq low after a core reset aborted a pass with IRQ_ENABLE aborted set");
    check_register(REG_IRQ_STATUS, 32'h2, 32'h6);
    apb_write(REG_IRQ_STATUS, 32'h2);
    check_register(REG_IRQ_STATUS, 32'h0, 32'h2);
    if (irq !== 1'b0) mismatch("irq high after IRQ_STATUS aborted was cleared");
    write_descriptor(REG_IRQ_ENABLE, 32'h0);
    run_pass(encode_pass);

    // nothing changed behind the accesses
    foreach (shadow[address]) check_register(address, shadow[address]);
  endtask

  // synthetic inputs
  function automatic logic [31:0] integer_fp32(int unsigned value);
    int top = 0;
    if (value == 0) return 32'h0;
    for (int i = 0; i < 24; i++) if (value[i]) top = i;
    return {1'b0, 8'(127 + top), 23'((value << (23 - top)) & 32'h7F_FFFF)};
  endfunction

  function automatic logic [29:0] morton(logic [9:0] x, logic [9:0] y, logic [9:0] z);
    logic [29:0] code;
    for (int i = 0; i < 10; i++) begin
      code[3 * i + 2] = x[i];
      code[3 * i + 1] = y[i];
      code[3 * i] = z[i];
    end
    return code;
  endfunction

  // integer centroids against a zero scene minimum and scale encode exactly
  function automatic int encode_input(int length, logic [43:0] key_base, logic [43:0] table_base);
    int pass = open_pass(0);
    logic [9:0] axis[3];
    logic [29:0] code;
    logic [31:0] count[16];
    logic [255:0] sector;
    void'(steps.pop_back());
    count = '{16{32'h0}};
    for (int j = 0; j < length; j++) begin
      for (int a = 0; a < 3; a++) axis[a] = 10'(draw());
      code = morton(axis[0], axis[1], axis[2]);
      if (j % 2 == 0) sector = {noise(), draw(), draw()};
      sector[128 * (j % 2) +: 96] = {integer_fp32(32'(axis[2])), integer_fp32(32'(axis[1])), integer_fp32(32'(axis[0]))};
      if (j % 2 == 1 || j == length - 1) begin
        sectors.push_back(sector);
        pass_sector_count[pass]++;
      end
      push_expect(pass, OP_STORE64, key_base + 44'(8 * j), {2'b00, code, 32'(j)});
      count[code[3:0]]++;
    end
    for (int c = 0; c < TABLE_SECTORS; c++) begin
      if (count[c] != 0) push_expect(pass, OP_ADD32, table_base + 44'(1024 + 32 * c), 64'(count[c]));
      for (int m = 0; m < 4; m++) push_expect(pass, OP_STORE64, table_base + 44'(2048 + 32 * c + 8 * m), 64'h0);
    end
    return pass;
  endfunction

  function automatic int tree_input(logic [191:0] boxes[$], logic [29:0] codes[$]);
    int pass = open_pass(TREE_PASS);
    void'(steps.pop_back());
    foreach (boxes[j]) begin
      sectors.push_back({2'b00, codes[j], 32'(j), boxes[j]});
      pass_sector_count[pass]++;
    end
    return pass;
  endfunction

  function automatic logic [31:0] order_key(logic [31:0] plane);
    return plane[31] ? ~plane : plane | 32'h8000_0000;
  endfunction

  function automatic logic [191:0] union_box(logic [191:0] boxes[$]);
    logic [191:0] bounds = boxes[0];
    foreach (boxes[j]) begin
      for (int a = 0; a < 3; a++) begin
        if (order_key(boxes[j][32 * a +: 32]) < order_key(bounds[32 * a +: 32])) bounds[32 * a +: 32] = boxes[j][32 * a +: 32];
        if (order_key(boxes[j][32 * a + 96 +: 32]) > order_key(bounds[32 * a + 96 +: 32])) bounds[32 * a + 96 +: 32] = boxes[j][32 * a + 96 +: 32];
      end
    end
    return bounds;
  endfunction

  task automatic tree_descriptor(int count, int chunk, logic [43:0] counter_base);
    write_descriptor(REG_N, 32'(count));
    write_descriptor(REG_S, 32'((count + 3) / 4 * 4));
    write_descriptor(REG_PART, 32'h0000_0100);
    write_descriptor(REG_CHUNK, 32'(chunk));
    write_descriptor(REG_NODE_BASE + 12'h4, 32'hA00);
    write_descriptor(REG_COUNTER_BASE, counter_base[31:0]);
    write_descriptor(REG_COUNTER_BASE + 12'h4, 32'(counter_base[43:32]));
  endtask

  function automatic logic [43:0] node_address(logic [43:0] counter);
    return descriptor_base(REG_NODE_BASE) + {memory[counter][36:0], 7'b0};
  endfunction

  task automatic deliver_strays(int count);
    fence();
    repeat (count) begin
      return_value.push_back(64'h0);
      return_due.push_back(cycle);
      return_stray.push_back(1'b1);
    end
    fence();
  endtask

  // results across a core reset at the end of a tree pass
  // Codes 0 to N-1 put the root in the first node of level 0 up to N = 8 and of level 1 above.
  task automatic run_reset_core_end();
    logic [43:0] counter_base = 44'h8F0_0000_0100;
    logic [191:0] boxes[$];
    logic [29:0] codes[$];
    int tree[int];
    longint store_offset[int];
    int count;
    int pass;
    int strays;
    int aborted = 0;
    longint target;
    longint deadline;
    logic [43:0] root;
    logic [31:0] status;
    logic [31:0] value;
    logic [63:0] root_ref;
    string outcome;

    // stray count from a core reset, each FADD64 answered at the next edge
    edge_returns = 1'b0;
    return_latency_min = 0;
    return_latency_max = 0;
    core_reset(24);
    wait_core_ready();
    fence();

    period_ns = 0.833;
    pclk_period = 5.005;
    $display("core reset at the end of a tree pass, clk %0.3f ns, pclk %0.3f ns", period_ns, pclk_period);
    capture_nodes = 1'b1;
    for (int level = 0; level < 16; level++) memory[counter_base + 44'(8 * level)] = 64'(level + 1) << 20;

    for (int d = 0; d <= 44; d += 2) begin
      count = 2 + (d / 2) % 11;
      if (!tree.exists(count)) begin
        boxes.delete();
        codes.delete();
        for (int j = 0; j < count; j++) begin
          boxes.push_back({integer_fp32(3 * j + 2), integer_fp32(2 * j + 2), integer_fp32(j + 2),
                           integer_fp32(3 * j + 1), integer_fp32(2 * j + 1), integer_fp32(j + 1)});
          codes.push_back(30'(j));
        end
        pass = tree_input(boxes, codes);
        pass_root_kind[pass] = 2;
        pass_root_bounds[pass] = union_box(boxes);
        push_expect(pass, OP_FADD64, counter_base, 64'd8);
        if (count >= 8) push_expect(pass, OP_FADD64, counter_base + 44'h8, 64'd8);
        tree[count] = pass;
      end
      pass = tree[count];
      tree_descriptor(count, 8, counter_base);
      deliver_strays(3 - strays_delivered);

      // the first pass of each size runs clean and gives the edge of its last node store
      if (!store_offset.exists(count)) begin
        root = node_address(counter_base + (count > 8 ? 44'h8 : 44'h0));
        pass_root_ref[pass] = 64'(root);
        run_pass(pass);
        if (node_word.size() != 16 * (count <= 8 ? 1 : count == 9 ? 2 : 3) || !node_word.exists(root + 44'h78)) begin
          mismatch($sformatf("tree of %0d primitives wrote %0d node stores", count, node_word.size()));
        end
        store_offset[count] = node_store_edge - first_ready_edge;
      end

      // the swept pass, with rst_n sampled low from edge t + d
      root = node_address(counter_base + (count > 8 ? 44'h8 : 44'h0));
      strays = strays_delivered;
      pass_control(pass, 1'b1, 1'b0, 1'b0);
      deadline = cycle + pass_budget(pass);
      while (first_ready_edge < 0 && cycle < deadline) @(negedge clk);
      target = first_ready_edge + store_offset[count] + d;
      if (first_ready_edge < 0 || cycle >= target) begin
        mismatch($sformatf("core reset at d = %0d cannot be placed", d));
        finish_run();
      end
      while (cycle < target - 1) @(negedge clk);
      rst_n = 1'b0;
      repeat (20) @(negedge clk);
      rst_n = 1'b1;
      if (node_store_edge != target - d) begin
        mismatch($sformatf("last node store at edge %0d, the sweep placed it at %0d", node_store_edge, target - d));
      end

      wait_core_ready();
      read_status(status);
      if (status[ABORTED] === 1'b1 && status[DONE] === 1'b0) begin
        outcome = "aborted";
        aborted++;
      end
      else if (status[DONE] === 1'b1 && status[ABORTED] === 1'b0) begin
        outcome = "done";
        if (status[ROOT_VALID] !== 1'b1 || status[ERROR] !== 1'b0) begin
          mismatch($sformatf("core reset %0d cycles after the last node store: STATUS %h, done without the pass's root", d, status));
        end
        apb_read(REG_ROOT_REF, value);
        root_ref[31:0] = value;
        apb_read(REG_ROOT_REF + 12'h4, value);
        root_ref[63:32] = value;
        if (root_ref !== 64'(root)) mismatch($sformatf("d = %0d: root reference %h, expected %h", d, root_ref, root));
        for (int i = 0; i < 6; i++) begin
          apb_read(REG_ROOT_BOUNDS + 12'(4 * i), value);
          if (value !== pass_root_bounds[pass][32 * i +: 32]) begin
            mismatch($sformatf("d = %0d: root bound %0d is %h, expected %h", d, i, value, pass_root_bounds[pass][32 * i +: 32]));
          end
        end
        apb_read(REG_STRAY_RETURNS, value);
        if (value[15:0] !== 16'(strays)) mismatch($sformatf("d = %0d: STRAY_RETURNS %0d, the core had counted %0d", d, value[15:0], strays));
      end
      else begin
        outcome = "neither done nor aborted";
        mismatch($sformatf("core reset %0d cycles after the last node store: STATUS %h", d, status));
      end
      $display("core reset %2d cycles after the last node store, N = %2d: %s", d, count, outcome);
      fence();
    end
    $display("%0d of 23 passes aborted", aborted);
  endtask

  // a START while core_active reads 1, and a second APB reset as that pass ends
  localparam int PENDING_ROUNDS = 3;
  localparam int PENDING_OFFSETS = 53;

  task automatic run_reset_apb_pending();
    logic [43:0] key_base = 44'h812_0000_0000;
    logic [43:0] table_base = 44'hE00_0000_0000;
    logic [43:0] pending_base;
    logic [31:0] status;
    int length;
    int pass;
    int pending_seen;
    int accepted_count = 0;
    bit accepted;
    logic refused;
    longint target;
    longint deadline;
    longint active_edge;

    apb_reset(3);
    shadow.delete();
    source_drop_percent = 0;
    $display("second APB reset across the end of an encode pass, with a START while core_active reads 1");
    for (int round = 0; round < PENDING_ROUNDS; round++) begin
      for (int offset = 0; offset < PENDING_OFFSETS; offset++) begin
        length = 600 + int'(draw() % 24);
        pass = encode_input(length, key_base, table_base);
        write_descriptor(REG_N, 32'(length));
        write_descriptor(REG_S, 32'((length + 3) / 4 * 4));
        write_descriptor(REG_PART, 32'h0000_0100);
        write_descriptor(REG_KEY_BASE + 12'h4, 32'(key_base[43:32]));
        write_descriptor(REG_TABLE_BASE + 12'h4, 32'(table_base[43:32]));
        pass_control(pass, 1'b1, 1'b0);

        // the encode pass outlives an APB reset
        apb_reset(1);
        shadow.delete();
        read_status(status);
        if (status[BUSY] !== 1'b0 || status[DONE] !== 1'b0 || status[CORE_ACTIVE] !== 1'b1) begin
          mismatch($sformatf("STATUS %h after an APB reset in the encode pass", status));
        end

        // START while core_active reads 1
        pending_base = {4'hE, 8'(1 + draw() % 255), 32'h0};
        write_descriptor(REG_PART, 32'h0000_0100);
        write_descriptor(REG_TABLE_BASE + 12'h4, 32'(pending_base[43:32]));
        apb_any_error = 1'b1;
        apb_write(REG_START, 32'h0);
        apb_any_error = 1'b0;
        refused = apb_response_error;
        read_status(status);
        accepted = status[BUSY] === 1'b1;
        if (status[CORE_ACTIVE] !== 1'b1) mismatch($sformatf("STATUS %h, the encode pass ended before the START", status));
        if (refused !== 1'b1 || status[REFUSED] !== 1'b1 || accepted) begin
          accepted_count++;
          if (accepted_count == 1) mismatch($sformatf("START 0 while core_active reads 1: pslverr %b, STATUS %h", refused, status));
        end

        // An accepted START may only run pass 0 of its own descriptor, an empty block that zeroes table 2.
        if (accepted) begin
          for (int c = 0; c < TABLE_SECTORS; c++) begin
            for (int m = 0; m < 4; m++) store_expect[pending_base + 44'(2048 + 32 * c + 8 * m)] = 64'h0;
          end
        end

        // Second APB reset, from the last centroid sector on. The pass ends about 30 cycles after that
        // sector, and the length of the block moves the end against the pclk edges.
        deadline = cycle + pass_budget(pass);
        while (stream_next < stream_count && cycle < deadline) @(negedge clk);
        if (stream_next < stream_count) begin
          mismatch($sformatf("encode pass took %0d of %0d sectors", stream_next, stream_count));
          finish_run();
        end
        target = sector_edge[stream_count - 1] + offset;
        if (cycle > target) mismatch($sformatf("second APB reset at offset %0d placed late", offset));
        while (cycle < target) @(negedge clk);
        presetn = 1'b0;
        #(pclk_period);
        presetn = 1'b1;
        shadow.delete();
        root_valid_expected = 1'b0;

        // nothing runs after the encode pass unless it was accepted
        active_edge = cycle;
        deadline = cycle + 4000;
        forever begin
          read_status(status);
          if (status[BUSY] !== 1'b0 || status[DONE] !== 1'b0 || status[ABORTED] !== 1'b0 || status[11:8] !== 4'h0) begin
            mismatch($sformatf("STATUS %h after the second APB reset, no START was accepted since", status));
          end
          if (status[CORE_ACTIVE] === 1'b1) active_edge = cycle;
          else if (cycle > active_edge + 100) break;
          if (cycle > deadline) begin
            mismatch("core_active still set 4000 cycles after the second APB reset");
            finish_run();
          end
        end
        pending_seen = 0;
        if (accepted) begin
          for (int c = 0; c < 4 * TABLE_SECTORS; c++) pending_seen += store_seen.exists(pending_base + 44'(2048 + 8 * c));
          if (pending_seen == 0) begin
            for (int c = 0; c < 4 * TABLE_SECTORS; c++) store_expect.delete(pending_base + 44'(2048 + 8 * c));
          end
        end
        check_pass_requests(pass);
        pass_live = 1'b0;
        stream_on = 1'b0;
      end
    end
    if (accepted_count > 1) begin
      mismatch($sformatf("%0d of %0d STARTs while core_active read 1 were not refused", accepted_count, PENDING_ROUNDS * PENDING_OFFSETS));
    end
  endtask

  // child boxes of nodes over subnormal planes
  typedef logic signed [299:0] exact_t;

  // an FP32 value times 2^149, as an integer
  function automatic exact_t exact_value(logic [31:0] plane);
    exact_t magnitude;
    if (plane[30:23] == 8'd0) magnitude = exact_t'(plane[22:0]);
    else magnitude = exact_t'({1'b1, plane[22:0]}) <<< (int'(plane[30:23]) - 1);
    return plane[31] ? -magnitude : magnitude;
  endfunction

  function automatic exact_t exact_decoded(logic [31:0] origin, logic signed [7:0] exponent, logic [7:0] q);
    return exact_value(origin) + (exact_t'(q) <<< (int'(exponent) + 149));
  endfunction

  // planes within 2^-124 of zero, subnormal, normal and zero
  function automatic logic [31:0] tiny_plane();
    logic [31:0] bits = draw();
    return {bits[31], 6'b0, bits[24] & !bits[23], bits[23], bits[22:0]};
  endfunction

  function automatic logic [191:0] tiny_box();
    logic [191:0] box;
    logic [31:0] first;
    logic [31:0] second;
    for (int a = 0; a < 3; a++) begin
      first = tiny_plane();
      second = tiny_plane();
      if (exact_value(second) < exact_value(first)) {first, second} = {second, first};
      box[32 * a +: 32] = first;
      box[32 * a + 96 +: 32] = second;
    end
    return box;
  endfunction

  // the specification's plane difference, exact: operands replaced, rounded outward, tiny results replaced
  function automatic exact_t expected_difference(logic [31:0] value, logic [31:0] origin, bit round_up);
    exact_t smallest = exact_t'(1) <<< 23;
    exact_t minuend = exact_value(value);
    exact_t subtrahend = exact_value(origin);
    exact_t difference;
    exact_t magnitude;
    exact_t unit;
    int top = 0;
    bit negative;
    if (value[30:23] == 8'd0 && value[22:0] != 23'd0) begin
      minuend = (value[31] != round_up) ? (value[31] ? -smallest : smallest) : 0;
    end
    if (origin[30:23] == 8'd0 && origin[22:0] != 23'd0) begin
      subtrahend = (origin[31] == round_up) ? (origin[31] ? -smallest : smallest) : 0;
    end

    difference = minuend - subtrahend;
    if (difference == 0) return 0;
    negative = difference < 0;
    magnitude = negative ? -difference : difference;
    if (magnitude < smallest) return (negative != round_up) ? (negative ? -smallest : smallest) : 0;

    for (int i = 0; i < 299; i++) if (magnitude[i]) top = i;
    if (top > 23) begin
      unit = exact_t'(1) <<< (top - 23);
      if ((magnitude & (unit - 1)) != 0) begin
        magnitude = magnitude & ~(unit - 1);
        if (negative != round_up) magnitude = magnitude + unit;
      end
    end
    return negative ? -magnitude : magnitude;
  endfunction

  function automatic logic signed [7:0] expected_exponent(exact_t extent);
    if (extent <= 0) return 8'h80;
    for (int e = -128; e < 127; e++) if ((exact_t'(255) <<< (e + 149)) >= extent) return 8'(e);
    return 8'h7F;
  endfunction

  function automatic logic [7:0] expected_byte(exact_t difference, logic signed [7:0] exponent, bit round_up);
    int shift = int'(exponent) + 149;
    exact_t unit = exact_t'(1) <<< shift;
    exact_t scaled;
    if (difference <= 0) return 8'd0;
    scaled = round_up ? (difference + unit - 1) >>> shift : difference >>> shift;
    return scaled > 255 ? 8'd255 : 8'(scaled);
  endfunction

  // non-negative planes below 2^-111, many on a coarse grid so that they fall on multiples of 2^e
  function automatic logic [31:0] small_plane();
    logic [31:0] bits = draw();
    return {5'b0, bits[26:23], bits[22:0] & (bits[31] ? 23'h7F_FFFF : 23'h7E_0000)};
  endfunction

  function automatic logic [191:0] small_box();
    logic [191:0] box;
    logic [31:0] first;
    logic [31:0] second;
    for (int a = 0; a < 3; a++) begin
      first = small_plane();
      second = small_plane();
      if (exact_value(second) < exact_value(first)) {first, second} = {second, first};
      box[32 * a +: 32] = first;
      box[32 * a + 96 +: 32] = second;
    end
    return box;
  endfunction

  // k * 2^e, for a normal result
  function automatic logic [31:0] scaled_fp32(int unsigned k, int e);
    logic [31:0] bits = integer_fp32(k);
    bits[30:23] = 8'(int'(bits[30:23]) + e);
    return bits;
  endfunction

  function automatic void check_node(logic [43:0] node, logic [191:0] boxes[$]);
    logic [1023:0] image;
    logic [191:0] bounds = union_box(boxes);
    logic [31:0] origin;
    logic signed [7:0] exponent;
    logic signed [7:0] expected_e[3];
    logic [7:0] q;
    logic [7:0] expected_q;
    int count = boxes.size();
    for (int m = 0; m < 16; m++) begin
      if (!node_word.exists(node + 44'(8 * m))) begin
        mismatch($sformatf("node at %h: store %0d missing", node, m));
        return;
      end
      image[64 * m +: 64] = node_word[node + 44'(8 * m)];
    end
    if (image[95:0] !== bounds[95:0]) mismatch($sformatf("node at %h: origin %h, the children's minimum is %h", node, image[95:0], bounds[95:0]));
    if (image[127:120] !== 8'(count)) mismatch($sformatf("node at %h: child count %0d, expected %0d", node, image[127:120], count));
    for (int b = 16 + 6 * count; b < 128; b++) begin
      if ((b < 64 || b >= 64 + 8 * count) && image[8 * b +: 8] !== 8'h0) begin
        mismatch($sformatf("node at %h: byte %0d of an unused child slot is %h", node, b, image[8 * b +: 8]));
      end
    end
    for (int a = 0; a < 3; a++) begin
      expected_e[a] = expected_exponent(expected_difference(bounds[32 * a + 96 +: 32], bounds[32 * a +: 32], 1'b1));
      if (image[96 + 8 * a +: 8] !== expected_e[a]) begin
        mismatch($sformatf("node at %h: axis %0d has e %0d, expected %0d (origin %h, maximum %h)",
                           node, a, $signed(image[96 + 8 * a +: 8]), expected_e[a], bounds[32 * a +: 32], bounds[32 * a + 96 +: 32]));
      end
    end
    for (int i = 0; i < count; i++) begin
      if (image[512 + 64 * i +: 64] !== {1'b1, 31'b0, 32'(i)}) mismatch($sformatf("node at %h: child %0d reference %h", node, i, image[512 + 64 * i +: 64]));
      for (int a = 0; a < 3; a++) begin
        origin = image[32 * a +: 32];
        exponent = image[96 + 8 * a +: 8];
        if (origin[30:23] == 8'hFF) begin
          mismatch($sformatf("node at %h: origin %0d is %h", node, a, origin));
          continue;
        end
        q = image[8 * (16 + 6 * i + a) +: 8];
        expected_q = expected_byte(expected_difference(boxes[i][32 * a +: 32], bounds[32 * a +: 32], 1'b0), expected_e[a], 1'b0);
        if (q !== expected_q) begin
          mismatch($sformatf("node at %h: child %0d axis %0d has qmin %0d, expected %0d (plane %h, origin %h, e %0d)",
                             node, i, a, q, expected_q, boxes[i][32 * a +: 32], bounds[32 * a +: 32], expected_e[a]));
        end
        if (exact_decoded(origin, exponent, q) > exact_value(boxes[i][32 * a +: 32])) begin
          mismatch($sformatf("node at %h: child %0d axis %0d decodes its minimum above the plane %h (origin %h, e %0d, q %0d)",
                             node, i, a, boxes[i][32 * a +: 32], origin, exponent, q));
        end
        q = image[8 * (19 + 6 * i + a) +: 8];
        expected_q = expected_byte(expected_difference(boxes[i][32 * a + 96 +: 32], bounds[32 * a +: 32], 1'b1), expected_e[a], 1'b1);
        if (q !== expected_q) begin
          mismatch($sformatf("node at %h: child %0d axis %0d has qmax %0d, expected %0d (plane %h, origin %h, e %0d)",
                             node, i, a, q, expected_q, boxes[i][32 * a + 96 +: 32], bounds[32 * a +: 32], expected_e[a]));
        end
        if (exact_decoded(origin, exponent, q) < exact_value(boxes[i][32 * a + 96 +: 32])) begin
          mismatch($sformatf("node at %h: child %0d axis %0d decodes its maximum below the plane %h (origin %h, e %0d, q %0d)",
                             node, i, a, boxes[i][32 * a + 96 +: 32], origin, exponent, q));
        end
      end
    end
  endfunction

  localparam int TINY_NODES = 32;
  localparam int ZERO_NODES = 16;

  task automatic run_tree_subnormal();
    logic [43:0] counter_base = 44'h8F0_0000_0100;
    logic [191:0] boxes[$];
    logic [29:0] codes[$];
    logic [43:0] node;
    logic [31:0] signs;
    int pass;

    $display("tree nodes over subnormal planes");
    capture_nodes = 1'b1;
    memory[counter_base] = 64'h100;
    tree_descriptor(2, 4, counter_base);
    codes = '{30'h12345, 30'h12345};
    for (int round = 0; round < 4 + TINY_NODES + ZERO_NODES; round++) begin
      boxes.delete();
      if (round == 0) begin
        boxes.push_back({6{32'h8040_0000}});
        boxes.push_back({6{32'h0040_0000}});
      end
      else if (round == 1) begin
        boxes.push_back({6{32'hBF80_0000}});
        boxes.push_back({6{32'h8040_0000}});
      end
      // Origins of exactly +0 and -0 on every axis are used as they are. The planes lie on multiples of 2^e, where
      // a shift of 2^-126 in a difference moves a byte, and the extent of axis 0 of the second node is 255 * 2^e.
      else if (round == 2) begin
        boxes.push_back({scaled_fp32(3, -120), scaled_fp32(100, -124), scaled_fp32(40, -128), {3{32'h0000_0000}}});
        boxes.push_back({scaled_fp32(129, -120), scaled_fp32(250, -124), scaled_fp32(200, -128),
                         scaled_fp32(77, -120), scaled_fp32(36, -124), scaled_fp32(12, -128)});
      end
      else if (round == 3) begin
        boxes.push_back({scaled_fp32(130, -120), scaled_fp32(90, -124), scaled_fp32(60, -128), {3{32'h8000_0000}}});
        boxes.push_back({scaled_fp32(140, -120), scaled_fp32(201, -124), scaled_fp32(255, -128),
                         scaled_fp32(5, -120), 32'h0000_0000, scaled_fp32(20, -128)});
      end
      else if (round < 4 + TINY_NODES) begin
        boxes.push_back(tiny_box());
        boxes.push_back(tiny_box());
      end
      // zero origins of random sign over small planes
      else begin
        boxes.push_back(small_box());
        boxes.push_back(small_box());
        signs = draw();
        for (int a = 0; a < 3; a++) begin
          boxes[0][32 * a +: 32] = {signs[a], 31'b0};
          if (signs[3 + a] && signs[6 + a]) boxes[1][32 * a +: 32] = {signs[9 + a], 31'b0};
        end
      end

      pass = tree_input(boxes, codes);
      node = node_address(counter_base);
      pass_root_kind[pass] = 2;
      pass_root_ref[pass] = 64'(node);
      pass_root_bounds[pass] = union_box(boxes);
      push_expect(pass, OP_FADD64, counter_base, 64'd4);
      run_pass(pass);
      check_node(node, boxes);
    end
  endtask

  always @(posedge clk) begin
    if (mismatches >= 40) begin
      $display("too many mismatches, run stopped");
      finish_run();
    end
  end

  // watchdog
  real limit_us = 200.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    mismatch($sformatf("watchdog: the run took over %0.0f us", limit_us));
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("cases=%s", case_folder));
    verbose = $test$plusargs("verbose");
    register_checks = test_name == "apb" || test_name == "reset_apb" || test_name == "reset_apb_pending";
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 64'(seed) * 64'hD1B5_4A32_D192_ED03;

    case (test_name)
      "quarter": source_gap = 3;
      "backpressure": begin
        noisy_source = 1'b1;
        lane_stall_percent = 30;
        source_drop_percent = 25;
        return_latency_min = 1;
        return_latency_max = 30;
      end
      "reset_core": begin
        return_latency_min = 2;
        return_latency_max = 12;
        edge_returns = 1'b1;
      end
      "tree_sparse": begin
        noisy_source = 1'b1;
        return_latency_min = 1;
        return_latency_max = 60;
      end
      "tree_deep": begin
        return_latency_min = 10;
        return_latency_max = 60;
        // a cascade of closes writes several nodes after one free-entry check, so the lanes must fill
        lane_stall_percent = 90;
      end
      "mixed": begin
        noisy_source = 1'b1;
        lane_stall_percent = 20;
        source_drop_percent = 20;
        return_latency_min = 1;
        return_latency_max = 40;
      end
      default: ;
    endcase

    case (test_name)
      "workload": load_case("workload");
      "quarter": load_case("quarter");
      "backpressure", "reset_core", "reset_apb": load_case("build");
      "fp_special": load_case("fp_special");
      "blocks": load_case("blocks");
      "tree_sparse": load_case("tree_sparse");
      "tree_deep": load_case("tree_deep");
      "mixed": load_case("build_p1");
      default: ;
    endcase
    void'($value$plusargs("latency_min=%d", return_latency_min));
    void'($value$plusargs("latency_max=%d", return_latency_max));
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    reset_all();

    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "quarter": run_quarter();
      "reset_core": begin
        run_reset_core();
        run_reset_core_end();
      end
      "reset_apb": begin
        run_reset_apb();
        run_reset_apb_pending();
      end
      "apb": run_apb();
      "tree_sparse": run_tree_figures();
      "tree_limit": run_tree_limit();
      "reset_core_end": run_reset_core_end();
      "reset_apb_pending": run_reset_apb_pending();
      "tree_subnormal": run_tree_subnormal();
      "tree_deep": begin
        write_descriptor(REG_IRQ_ENABLE, 32'h7);
        run_tree_figures();
      end
      "fp_special": begin
        run_case();
        run_tree_subnormal();
      end
      "backpressure", "blocks", "mixed": begin
        write_descriptor(REG_IRQ_ENABLE, 32'h7);
        run_case();
      end
      default: mismatch($sformatf("unknown test '%s'", test_name));
    endcase

    wait_cycles(50);
    finish_run();
  end

endmodule
