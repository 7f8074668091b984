module kb_tree_chunks
  import kb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    clear,
  input  logic                    request_enable,
  input  logic [TREE_LEVELS-1:0]  opened,
  input  logic [3:0]              take_level,
  output logic                    available,
  output logic                    ahead_available,
  input  logic                    current_drop,
  input  logic                    ahead_drop,
  output logic                    request_valid,
  output logic [3:0]              request_level,
  input  logic                    request_sent,
  input  logic                    fret_valid,
  // node indices above 2^37 would leave the 44-bit address space
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]             fret_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    outstanding,
  output logic                    store_valid,
  output logic [3:0]              store_level,
  output logic                    store_current,
  output logic [36:0]             store_index,
  input  logic                    store_grant
);

  logic [TREE_LEVELS-1:0] current_valid;
  logic [TREE_LEVELS-1:0] ahead_valid;
  logic [TREE_LEVELS-1:0] needs;
  logic [3:0]             outstanding_level;
  logic                   returned;

  assign available = current_valid[take_level];
  assign ahead_available = ahead_valid[take_level];
  assign returned = fret_valid && outstanding;

  // lowest opened level short of two chunks
  always_comb begin
    for (int level = 0; level < TREE_LEVELS; level++) begin
      needs[level] = opened[level] && !(current_valid[level] && ahead_valid[level]);
    end
  end

  always_comb begin
    request_level = 4'd0;
    for (int level = TREE_LEVELS - 1; level >= 0; level--) begin
      if (needs[level]) begin
        request_level = 4'(level);
      end
    end
  end

  assign request_valid = request_enable && !outstanding && !store_valid && (|needs);

  // one fetch-and-add in flight, because a return carries no tag
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 1'b0;
      outstanding_level <= 4'd0;
    end else if (request_sent) begin
      outstanding <= 1'b1;
      outstanding_level <= request_level;
    end else if (returned) begin
      outstanding <= 1'b0;
    end
  end

  // a return waits here until the bounds memory is free to file it
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      store_valid <= 1'b0;
    end else if (returned) begin
      store_valid <= 1'b1;
    end else if (store_grant) begin
      store_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_level <= 4'd0;
      store_index <= 37'd0;
    end else if (returned) begin
      store_level <= outstanding_level;
      store_index <= fret_data[36:0];
    end
  end

  assign store_current = !current_valid[store_level];

  always_ff @(posedge clk) begin
    for (int level = 0; level < TREE_LEVELS; level++) begin
      if (rst || clear) begin
        current_valid[level] <= 1'b0;
      end else if (store_grant && store_current && (store_level == 4'(level))) begin
        current_valid[level] <= 1'b1;
      end else if (current_drop && (take_level == 4'(level))) begin
        current_valid[level] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int level = 0; level < TREE_LEVELS; level++) begin
      if (rst || clear) begin
        ahead_valid[level] <= 1'b0;
      end else if (store_grant && !store_current && (store_level == 4'(level))) begin
        ahead_valid[level] <= 1'b1;
      end else if (ahead_drop && (take_level == 4'(level))) begin
        ahead_valid[level] <= 1'b0;
      end
    end
  end

endmodule
