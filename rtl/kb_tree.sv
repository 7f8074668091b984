module kb_tree
  import kb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           pass_start,
  input  logic                           pass_active,
  input  logic [1:0]                     pass_kind,
  input  logic [ADDR_BITS-1:0]           desc_node_base,
  input  logic [ADDR_BITS-1:0]           desc_counter_base,
  input  logic [15:0]                    desc_chunk,
  input  logic [LANES-1:0][3:0]          lane_free,
  input  logic                           prim_valid,
  // the key's top two bits are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]                   prim_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                           prim_last,
  output logic                           prim_ready,
  input  logic                           fret_valid,
  input  logic [63:0]                    fret_data,
  output logic [LANES-1:0]               tree_req_valid,
  output logic [LANES-1:0][REQ_BITS-1:0] tree_req,
  input  logic [LANES-1:0]               tree_req_ready,
  output logic                           tree_busy,
  output logic                           fadd_outstanding,
  output logic                           root_valid,
  output logic [63:0]                    root_ref,
  output logic [191:0]                   root_bounds,
  output logic                           tree_error
);

  typedef enum logic [4:0] {
    S_IDLE,
    S_OPEN,
    S_BOUNDS,
    S_CHUNK,
    S_TAKE,
    S_PROMOTE,
    S_ADDRESS,
    S_EXTENT,
    S_SCALE,
    S_QUANT,
    S_EMIT,
    S_CARRY,
    S_MERGE,
    S_DROP,
    S_DONE
  } state_t;

  state_t state;

  // intake
  logic                               tree_pass;
  logic                               hold_valid;
  logic [191:0]                       hold_box;
  logic [31:0]                        hold_index;
  logic [29:0]                        hold_code;
  logic                               hold_last;
  logic                               stream_ended;
  logic                               ending;
  logic                               running;
  logic                               lanes_ok;
  logic                               prim_take;
  logic                               leaf_append;

  // open levels
  logic [29:0]                        last_code;
  logic [TREE_LEVELS-1:0][3:0]        count;
  logic [TREE_LEVELS-1:0]             opened;
  logic [191:0]                       level0_bounds;
  logic                               target_fetch;
  logic [191:0]                       fetched_bounds;
  logic [191:0]                       merge_bounds;
  logic [191:0]                       merge_box;
  logic [191:0]                       merged_bounds;
  logic [TREE_LEVELS-1:0]             nonempty;
  logic [TREE_LEVELS-1:0]             mismatch;
  logic [TREE_LEVELS-1:0]             prefix_close;
  logic                               close_needed;
  logic [3:0]                         lowest_prefix_close;
  logic [3:0]                         lowest_nonempty;
  logic                               nonempty_above;
  logic [TREE_LEVELS-1:0]             pass_through;
  logic [3:0]                         destination;

  // close sequence
  logic [3:0]                         close_level;
  logic                               close_flush;
  logic                               close_root;
  logic                               too_deep;
  logic [3:0]                         close_count;
  logic [3:0]                         target_level;
  logic [3:0]                         target_count;
  logic [191:0]                       node_bounds;
  logic [63:0]                        carry_ref;
  logic [36:0]                        node_index;
  logic [ADDR_BITS-1:0]               node_address;
  logic [2:0][7:0]                    scale;
  logic [2:0][9:0]                    offset;
  logic [2:0][7:0]                    next_scale;

  // quantizer pipeline
  logic                               plane_step;
  logic [2:0][31:0]                   operand;
  logic                               operand_round_up;
  logic [2:0][31:0]                   plane_difference;
  logic [2:0][7:0]                    plane_byte;
  logic [3:0]                         issue_index;
  logic                               issue;
  logic                               issue_wait;
  logic                               read_valid;
  logic                               read_second;
  logic [2:0]                         read_slot;
  logic                               load_valid;
  logic                               load_half;
  logic [2:0]                         load_slot;
  logic                               aligned_valid;
  logic                               aligned_half;
  logic [2:0]                         aligned_slot;
  logic                               added_valid;
  logic                               added_half;
  logic [2:0]                         added_slot;
  logic                               rounded_valid;
  logic                               rounded_half;
  logic [2:0]                         rounded_slot;
  logic [TREE_FANOUT-1:0][47:0]       quantized_bytes;
  logic                               last_child;
  logic                               quant_finished;
  logic                               ref_waiting;
  logic                               ref_load;
  logic [1:0]                         ref_lane;

  // emission
  logic [1023:0]                      node_image;
  logic [LANES-1:0][2:0]              emit_count;
  logic [LANES-1:0]                   lane_open;
  logic [LANES-1:0]                   emit_load;
  logic [LANES-1:0]                   emit_advance;
  logic [LANES-1:0]                   emit_needed;
  logic [LANES-1:0][3:0]              emit_word;
  logic                               emit_done;
  logic                               fadd_load;

  // chunks: entry 16+L holds level L's next index and count left, entry 32+L its chunk ahead
  logic                               chunk_take;
  logic                               chunk_available;
  logic                               ahead_available;
  logic [36:0]                        current_next;
  logic [15:0]                        current_left;
  logic                               current_last;
  logic                               current_drop;
  logic                               ahead_drop;
  logic                               request_valid;
  logic [3:0]                         request_level;
  logic                               store_valid;
  logic [3:0]                         store_level;
  logic                               store_current;
  logic [36:0]                        store_index;
  logic                               store_grant;
  logic                               sequencer_bounds;

  // memories
  logic                               child_enable;
  logic                               child_write;
  logic [6:0]                         child_address;
  logic [255:0]                       child_write_data;
  logic [255:0]                       child_read_data;
  logic                               bounds_enable;
  logic                               bounds_write;
  logic [5:0]                         bounds_address;
  logic [255:0]                       bounds_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]                       bounds_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign tree_pass = pass_active && (pass_kind == KIND_TREE);

  // level state
  always_comb begin
    for (int level = 0; level < TREE_LEVELS; level++) begin
      nonempty[level] = (count[level] != 4'd0);
    end
  end

  // a level's prefix is the code above bit 3(L+1), so levels 9 and up never change prefix
  always_comb begin
    for (int level = 0; level < TREE_LEVELS; level++) begin
      if (level < 9) begin
        mismatch[level] = ((last_code ^ hold_code) >> (3 * (level + 1))) != 30'd0;
      end else begin
        mismatch[level] = 1'b0;
      end
      prefix_close[level] = nonempty[level] && mismatch[level];
    end
  end

  assign close_needed = |prefix_close;

  always_comb begin
    lowest_prefix_close = 4'd0;
    lowest_nonempty = 4'd0;
    for (int level = TREE_LEVELS - 1; level >= 0; level--) begin
      if (prefix_close[level]) begin
        lowest_prefix_close = 4'(level);
      end
      if (nonempty[level]) begin
        lowest_nonempty = 4'(level);
      end
    end
  end

  always_comb begin
    nonempty_above = 1'b0;
    for (int level = 0; level < TREE_LEVELS; level++) begin
      if ((4'(level) > close_level) && nonempty[level]) begin
        nonempty_above = 1'b1;
      end
    end
  end

  // a record carried into an empty level that would close again at once with it alone goes
  // straight on to the first level that keeps it, which gives the same tree in fewer steps
  always_comb begin
    for (int level = 0; level < TREE_LEVELS; level++) begin
      pass_through[level] = !nonempty[level] && (ending || (hold_valid && mismatch[level]));
    end
  end

  always_comb begin
    destination = close_level + 4'd1;
    for (int level = TREE_LEVELS - 1; level >= 1; level--) begin
      if ((4'(level) > close_level) && !pass_through[level]) begin
        destination = 4'(level);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      target_level <= 4'd0;
    end else if (state == S_OPEN) begin
      target_level <= destination;
    end
  end

  assign target_count = count[target_level];

  // intake handshake
  assign leaf_append = (state == S_IDLE) && tree_pass && !ending && hold_valid && !close_needed;
  assign prim_ready = tree_pass && !stream_ended && ((state == S_DROP) || ((state == S_IDLE) && lanes_ok && (!hold_valid || leaf_append)));
  assign prim_take = prim_valid && prim_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      lanes_ok <= 1'b0;
    end else begin
      lanes_ok <= (lane_free[0] >= 4'd4) && (lane_free[1] >= 4'd4) && (lane_free[2] >= 4'd4) && (lane_free[3] >= 4'd4);
    end
  end

  // hold register
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (pass_start || (state == S_DROP)) begin
      hold_valid <= 1'b0;
    end else if (prim_take) begin
      hold_valid <= 1'b1;
    end else if (leaf_append) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_box <= 192'd0;
      hold_index <= 32'd0;
      hold_code <= 30'd0;
      hold_last <= 1'b0;
    end else if (prim_take) begin
      hold_box <= prim_data[191:0];
      hold_index <= prim_data[223:192];
      hold_code <= prim_data[253:224];
      hold_last <= prim_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_ended <= 1'b0;
    end else if (pass_start) begin
      stream_ended <= 1'b0;
    end else if (prim_take && prim_last) begin
      stream_ended <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (pass_start) begin
      running <= 1'b0;
    end else if (prim_take) begin
      running <= 1'b1;
    end else if (state == S_DONE) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ending <= 1'b0;
    end else if (pass_start) begin
      ending <= 1'b0;
    end else if (leaf_append && hold_last) begin
      ending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_code <= 30'd0;
    end else if (leaf_append) begin
      last_code <= hold_code;
    end
  end

  // the running bounds of the level above are read in the cycle before S_CARRY and registered
  // there, so that no path runs from the memory's read data through the merger to its write data
  assign target_fetch = !close_root && (target_count != 4'd0) && (((state == S_BOUNDS) && (close_count == 4'd1)) || ((state == S_EMIT) && emit_done));

  always_ff @(posedge clk) begin
    if (rst) begin
      fetched_bounds <= 192'd0;
    end else if (state == S_CARRY) begin
      fetched_bounds <= bounds_read_data[191:0];
    end
  end

  // one merger serves level 0 appends and S_MERGE, which never share a cycle
  assign merge_bounds = (state == S_MERGE) ? fetched_bounds : level0_bounds;
  assign merge_box = (state == S_MERGE) ? node_bounds : hold_box;

  kb_tree_merge u_merge (
    .bounds (merge_bounds),
    .box    (merge_box),
    .merged (merged_bounds)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      level0_bounds <= 192'd0;
    end else if (leaf_append) begin
      level0_bounds <= nonempty[0] ? merged_bounds : hold_box;
    end
  end

  // child counts and opened levels
  always_ff @(posedge clk) begin
    for (int level = 0; level < TREE_LEVELS; level++) begin
      if (rst) begin
        count[level] <= 4'd0;
      end else if (pass_start) begin
        count[level] <= 4'd0;
      end else if (leaf_append && (level == 0)) begin
        count[level] <= count[level] + 4'd1;
      end else if ((state == S_CARRY) && (4'(level) == close_level)) begin
        count[level] <= 4'd0;
      end else if ((state == S_CARRY) && !close_root && (4'(level) == target_level) && (target_count == 4'd0)) begin
        count[level] <= 4'd1;
      end else if ((state == S_MERGE) && (4'(level) == target_level)) begin
        count[level] <= count[level] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int level = 0; level < TREE_LEVELS; level++) begin
      if (rst) begin
        opened[level] <= 1'b0;
      end else if (pass_start) begin
        opened[level] <= 1'b0;
      end else if (leaf_append && (level == 0)) begin
        opened[level] <= 1'b1;
      end else if ((state == S_CARRY) && !close_root && (4'(level) == target_level)) begin
        opened[level] <= 1'b1;
      end
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
    end else if (pass_start) begin
      state <= S_IDLE;
    end else begin
      case (state)
        S_IDLE: begin
          if (tree_pass && ending) begin
            state <= (|nonempty) ? S_OPEN : S_DONE;
          end else if (tree_pass && hold_valid && close_needed) begin
            state <= S_OPEN;
          end else if (leaf_append && (count[0] == 4'd7)) begin
            state <= S_OPEN;
          end
        end
        S_OPEN: begin
          state <= too_deep ? S_DROP : S_BOUNDS;
        end
        S_BOUNDS: begin
          state <= (close_count == 4'd1) ? S_CARRY : S_CHUNK;
        end
        S_CHUNK: begin
          if (chunk_available) begin
            state <= S_TAKE;
          end
        end
        S_TAKE: begin
          state <= (current_last && ahead_available) ? S_PROMOTE : S_ADDRESS;
        end
        S_PROMOTE: begin
          state <= S_ADDRESS;
        end
        S_ADDRESS: begin
          state <= S_EXTENT;
        end
        S_EXTENT: begin
          state <= S_SCALE;
        end
        S_SCALE: begin
          state <= S_QUANT;
        end
        S_QUANT: begin
          if ((last_child || quant_finished) && !ref_waiting) begin
            state <= S_EMIT;
          end
        end
        S_EMIT: begin
          if (emit_done) begin
            state <= S_CARRY;
          end
        end
        S_CARRY: begin
          state <= (!close_root && (target_count != 4'd0)) ? S_MERGE : S_IDLE;
        end
        S_MERGE: begin
          state <= (target_count == 4'd7) ? S_OPEN : S_IDLE;
        end
        S_DROP: begin
          if (stream_ended) begin
            state <= S_DONE;
          end
        end
        default: begin
          state <= S_DONE;
        end
      endcase
    end
  end

  // which level closes, and why
  always_ff @(posedge clk) begin
    if (rst) begin
      close_level <= 4'd0;
      close_flush <= 1'b0;
    end else if ((state == S_IDLE) && tree_pass && ending) begin
      close_level <= lowest_nonempty;
      close_flush <= 1'b1;
    end else if ((state == S_IDLE) && tree_pass && hold_valid && close_needed) begin
      close_level <= lowest_prefix_close;
      close_flush <= 1'b0;
    end else if (leaf_append && (count[0] == 4'd7)) begin
      close_level <= 4'd0;
      close_flush <= 1'b0;
    end else if ((state == S_MERGE) && (target_count == 4'd7)) begin
      close_level <= target_level;
      close_flush <= 1'b0;
    end
  end

  // root close and depth limit
  assign too_deep = (close_level == 4'd15) && !(close_flush && !nonempty_above);

  always_ff @(posedge clk) begin
    if (rst) begin
      close_root <= 1'b0;
      close_count <= 4'd0;
    end else if (state == S_OPEN) begin
      close_root <= close_flush && !nonempty_above;
      close_count <= count[close_level];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tree_error <= 1'b0;
    end else if (pass_start) begin
      tree_error <= 1'b0;
    end else if ((state == S_OPEN) && too_deep) begin
      tree_error <= 1'b1;
    end
  end

  // node bounds
  always_ff @(posedge clk) begin
    if (rst) begin
      node_bounds <= 192'd0;
    end else if (state == S_BOUNDS) begin
      node_bounds <= (close_level == 4'd0) ? level0_bounds : bounds_read_data[191:0];
    end
  end

  // node address from the level's chunk
  assign chunk_take = (state == S_CHUNK) && chunk_available;

  assign current_next = bounds_read_data[52:16];
  assign current_left = bounds_read_data[15:0];
  assign current_last = (current_left == 16'd1);
  assign current_drop = (state == S_TAKE) && current_last && !ahead_available;
  assign ahead_drop = (state == S_PROMOTE);

  always_ff @(posedge clk) begin
    if (rst) begin
      node_index <= 37'd0;
    end else if (state == S_TAKE) begin
      node_index <= current_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      node_address <= '0;
    end else if (state == S_ADDRESS) begin
      node_address <= desc_node_base + {node_index, 7'd0};
    end
  end

  // plane operands: node maxima for the extents, then each child's minima and maxima
  always_ff @(posedge clk) begin
    if (rst) begin
      operand <= '0;
      operand_round_up <= 1'b0;
    end else if (chunk_take) begin
      operand <= node_bounds[191:96];
      operand_round_up <= 1'b1;
    end else if (read_valid) begin
      operand <= child_read_data[95:0];
      operand_round_up <= 1'b0;
    end else if (read_second) begin
      operand <= child_read_data[191:96];
      operand_round_up <= 1'b1;
    end
  end

  // the extents are aligned in S_TAKE, added in S_ADDRESS and rounded in S_EXTENT
  assign plane_step = (state == S_TAKE) || (state == S_ADDRESS) || (state == S_EXTENT) || (state == S_QUANT);

  for (genvar axis = 0; axis < 3; axis++) begin : g_plane
    kb_tree_plane u_plane (
      .clk        (clk),
      .rst        (rst),
      .step       (plane_step),
      .round_up   (operand_round_up),
      .value      (operand[axis]),
      .origin     (node_bounds[32*axis +: 32]),
      .offset     (offset[axis]),
      .difference (plane_difference[axis]),
      .quantized  (plane_byte[axis])
    );
  end

  // scale exponent from the rounded-up extent: smallest e with 255 * 2^e >= extent
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      next_scale[axis] = axis_scale(plane_difference[axis]);
    end
  end

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      if (rst) begin
        scale[axis] <= 8'd0;
        offset[axis] <= 10'd0;
      end else if (state == S_SCALE) begin
        scale[axis] <= next_scale[axis];
        offset[axis] <= 10'd127 + {{2{next_scale[axis][7]}}, next_scale[axis]};
      end
    end
  end

  // child reads every other cycle: the read data holds, so minima and maxima load in turn
  assign issue = ((state == S_EXTENT) || (state == S_SCALE) || (state == S_QUANT)) && (issue_index < close_count) && !issue_wait && !((read_valid || ref_waiting) && !ref_load);
  assign last_child = rounded_valid && rounded_half && ({1'b0, rounded_slot} == (close_count - 4'd1));

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_index <= 4'd0;
    end else if (state == S_ADDRESS) begin
      issue_index <= 4'd0;
    end else if (issue) begin
      issue_index <= issue_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= 3'd0;
    end else if (issue) begin
      read_slot <= issue_index[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_wait <= 1'b0;
      read_valid <= 1'b0;
      read_second <= 1'b0;
      load_valid <= 1'b0;
      load_half <= 1'b0;
      load_slot <= 3'd0;
      aligned_valid <= 1'b0;
      aligned_half <= 1'b0;
      aligned_slot <= 3'd0;
      added_valid <= 1'b0;
      added_half <= 1'b0;
      added_slot <= 3'd0;
      rounded_valid <= 1'b0;
      rounded_half <= 1'b0;
      rounded_slot <= 3'd0;
    end else begin
      issue_wait <= issue;
      read_valid <= issue;
      read_second <= read_valid;
      load_valid <= read_valid || read_second;
      load_half <= read_second;
      load_slot <= read_slot;
      aligned_valid <= load_valid;
      aligned_half <= load_half;
      aligned_slot <= load_slot;
      added_valid <= aligned_valid;
      added_half <= aligned_half;
      added_slot <= aligned_slot;
      rounded_valid <= added_valid;
      rounded_half <= added_half;
      rounded_slot <= added_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quant_finished <= 1'b0;
    end else if (state == S_ADDRESS) begin
      quant_finished <= 1'b0;
    end else if (last_child) begin
      quant_finished <= 1'b1;
    end
  end

  // store 8+i takes child i's reference from the read data, which holds until the next read
  assign ref_lane = read_slot[1:0];
  assign ref_load = (read_valid || ref_waiting) && lane_open[ref_lane] && !((ref_lane == 2'd0) && fadd_load);

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_waiting <= 1'b0;
    end else begin
      ref_waiting <= (read_valid || ref_waiting) && !ref_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < TREE_FANOUT; slot++) begin
      if (rst) begin
        quantized_bytes[slot] <= 48'd0;
      end else if (chunk_take) begin
        quantized_bytes[slot] <= 48'd0;
      end else if (rounded_valid && !rounded_half && (rounded_slot == 3'(slot))) begin
        quantized_bytes[slot][23:0] <= plane_byte;
      end else if (rounded_valid && rounded_half && (rounded_slot == 3'(slot))) begin
        quantized_bytes[slot][47:24] <= plane_byte;
      end
    end
  end

  // node image, byte b at [8b+7:8b], with the references of empty slots zero
  assign node_image = {512'd0, quantized_bytes, {4'd0, close_count}, scale, node_bounds[95:0]};

  // store m on lane m mod 4; the references of real children have gone out already
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_open[lane] = !tree_req_valid[lane] || tree_req_ready[lane];
      emit_word[lane] = {emit_count[lane][1:0], 2'(lane)};
      emit_needed[lane] = !emit_count[lane][1] || ({1'b0, emit_count[lane][0], 2'(lane)} >= close_count);
      emit_load[lane] = (state == S_EMIT) && (emit_count[lane] != 3'd4) && emit_needed[lane] && lane_open[lane];
      emit_advance[lane] = (state == S_EMIT) && (emit_count[lane] != 3'd4) && (!emit_needed[lane] || lane_open[lane]);
    end
    emit_load[0] = emit_load[0] && !fadd_load;
    emit_advance[0] = emit_advance[0] && !(emit_needed[0] && fadd_load);
  end

  assign fadd_load = request_valid && lane_open[0];
  assign emit_done = (emit_count[0] == 3'd4) && (emit_count[1] == 3'd4) && (emit_count[2] == 3'd4) && (emit_count[3] == 3'd4);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        emit_count[lane] <= 3'd0;
      end else if (state == S_QUANT) begin
        emit_count[lane] <= 3'd0;
      end else if (emit_advance[lane]) begin
        emit_count[lane] <= emit_count[lane] + 3'd1;
      end
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        tree_req_valid[lane] <= 1'b0;
      end else if (((lane == 0) && fadd_load) || emit_load[lane] || (ref_load && (ref_lane == 2'(lane)))) begin
        tree_req_valid[lane] <= 1'b1;
      end else if (tree_req_ready[lane]) begin
        tree_req_valid[lane] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        tree_req[lane] <= '0;
      end else if ((lane == 0) && fadd_load) begin
        tree_req[lane] <= {OP_FADD64, desc_counter_base + {36'd0, request_level, 3'd0}, {48'd0, desc_chunk}};
      end else if (ref_load && (ref_lane == 2'(lane))) begin
        tree_req[lane] <= {OP_STORE64, node_address + {37'd0, 1'b1, read_slot, 3'd0}, child_read_data[255:192]};
      end else if (emit_load[lane]) begin
        tree_req[lane] <= {OP_STORE64, node_address + {37'd0, emit_word[lane], 3'd0}, node_image[64*emit_word[lane] +: 64]};
      end
    end
  end

  // record carried up, with node_bounds as its box
  always_ff @(posedge clk) begin
    if (rst) begin
      carry_ref <= 64'd0;
    end else if ((state == S_BOUNDS) && (close_count == 4'd1)) begin
      carry_ref <= child_read_data[255:192];
    end else if ((state == S_EMIT) && emit_done) begin
      carry_ref <= {20'd0, node_address};
    end
  end

  // root
  always_ff @(posedge clk) begin
    if (rst) begin
      root_valid <= 1'b0;
      root_ref <= 64'd0;
      root_bounds <= 192'd0;
    end else if (pass_start && (pass_kind == KIND_TREE)) begin
      root_valid <= 1'b0;
      root_ref <= 64'd0;
      root_bounds <= 192'd0;
    end else if ((state == S_CARRY) && close_root) begin
      root_valid <= 1'b1;
      root_ref <= carry_ref;
      root_bounds <= node_bounds;
    end
  end

  // child records: entry = level * 8 + slot
  always_comb begin
    child_enable = 1'b0;
    child_write = 1'b0;
    child_address = 7'd0;
    child_write_data = {carry_ref, node_bounds};
    if (leaf_append) begin
      child_enable = 1'b1;
      child_write = 1'b1;
      child_address = {4'd0, count[0][2:0]};
      child_write_data = {1'b1, 31'd0, hold_index, hold_box};
    end else if ((state == S_OPEN) && (count[close_level] == 4'd1)) begin
      child_enable = 1'b1;
      child_address = {close_level, 3'd0};
    end else if (issue) begin
      child_enable = 1'b1;
      child_address = {close_level, issue_index[2:0]};
    end else if ((state == S_CARRY) && !close_root) begin
      child_enable = 1'b1;
      child_write = 1'b1;
      child_address = {target_level, target_count[2:0]};
    end
  end

  kb_sram_128x256 u_children (
    .clk        (clk),
    .enable     (child_enable),
    .write      (child_write),
    .address    (child_address),
    .write_data (child_write_data),
    .read_data  (child_read_data)
  );

  // running bounds of levels 1 to 15: entry = level
  always_comb begin
    bounds_enable = 1'b0;
    bounds_write = 1'b0;
    bounds_address = {2'd0, close_level};
    bounds_write_data = {64'd0, node_bounds};
    sequencer_bounds = 1'b1;
    if ((state == S_OPEN) && (close_level != 4'd0)) begin
      bounds_enable = 1'b1;
    end else if (target_fetch) begin
      bounds_enable = 1'b1;
      bounds_address = {2'd0, target_level};
    end else if ((state == S_CARRY) && !close_root && (target_count == 4'd0)) begin
      bounds_enable = 1'b1;
      bounds_write = 1'b1;
      bounds_address = {2'd0, target_level};
    end else if (state == S_MERGE) begin
      bounds_enable = 1'b1;
      bounds_write = 1'b1;
      bounds_address = {2'd0, target_level};
      bounds_write_data = {64'd0, merged_bounds};
    end else if (chunk_take) begin
      bounds_enable = 1'b1;
      bounds_address = {2'b01, close_level};
    end else if ((state == S_TAKE) && !current_last) begin
      bounds_enable = 1'b1;
      bounds_write = 1'b1;
      bounds_address = {2'b01, close_level};
      bounds_write_data = {203'd0, current_next + 37'd1, current_left - 16'd1};
    end else if ((state == S_TAKE) && ahead_available) begin
      bounds_enable = 1'b1;
      bounds_address = {2'b10, close_level};
    end else if (state == S_PROMOTE) begin
      bounds_enable = 1'b1;
      bounds_write = 1'b1;
      bounds_address = {2'b01, close_level};
      bounds_write_data = {203'd0, bounds_read_data[36:0], desc_chunk};
    end else if (state != S_TAKE) begin
      sequencer_bounds = 1'b0;
      if (store_valid) begin
        bounds_enable = 1'b1;
        bounds_write = 1'b1;
        bounds_address = store_current ? {2'b01, store_level} : {2'b10, store_level};
        bounds_write_data = store_current ? {203'd0, store_index, desc_chunk} : {219'd0, store_index};
      end
    end
  end

  // a return is filed only in a cycle the sequencer leaves the memory alone
  assign store_grant = store_valid && !sequencer_bounds;

  kb_sram_64x256 u_bounds (
    .clk        (clk),
    .enable     (bounds_enable),
    .write      (bounds_write),
    .address    (bounds_address),
    .write_data (bounds_write_data),
    .read_data  (bounds_read_data)
  );

  // chunk reservation
  kb_tree_chunks u_chunks (
    .clk             (clk),
    .rst             (rst),
    .clear           (pass_start),
    .request_enable  (running && !tree_error),
    .opened          (opened),
    .take_level      (close_level),
    .available       (chunk_available),
    .ahead_available (ahead_available),
    .current_drop    (current_drop),
    .ahead_drop      (ahead_drop),
    .request_valid   (request_valid),
    .request_level   (request_level),
    .request_sent    (fadd_load),
    .fret_valid      (fret_valid),
    .fret_data       (fret_data),
    .outstanding     (fadd_outstanding),
    .store_valid     (store_valid),
    .store_level     (store_level),
    .store_current   (store_current),
    .store_index     (store_index),
    .store_grant     (store_grant)
  );

  assign tree_busy = running || fadd_outstanding || store_valid || (|tree_req_valid);

  function automatic logic [7:0] axis_scale(input logic [31:0] extent);
    logic [9:0] scaled;
    if (extent[30:23] == 8'hFF) begin
      axis_scale = 8'sd127;
    end else if ((extent[30:23] == 8'd0) || extent[31]) begin
      axis_scale = 8'h80;
    end else begin
      scaled = {2'b00, extent[30:23]} - ((extent[22:0] <= 23'h7F0000) ? 10'd134 : 10'd133);
      axis_scale = scaled[9] && (scaled < 10'h380) ? 8'h80 : scaled[7:0];
    end
  endfunction

endmodule
