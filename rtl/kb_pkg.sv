package kb_pkg;

  // not every unit uses every parameter
  /* verilator lint_off UNUSEDPARAM */

  // radix
  parameter int RADIX_BITS = 4;
  parameter int BINS = 1 << RADIX_BITS;
  parameter int CODE_BITS = 30;
  parameter int SORT_PASSES = (CODE_BITS + RADIX_BITS - 1) / RADIX_BITS;
  parameter int BLOCKS = 8;
  parameter int COUNTERS = BLOCKS * BINS;

  // request lanes
  parameter int LANES = 4;
  parameter int QUEUE_DEPTH = 8;
  parameter int ADDR_BITS = 44;
  parameter int REQ_BITS = 4 + ADDR_BITS + 64;

  parameter logic [3:0] OP_STORE64 = 4'h1;
  parameter logic [3:0] OP_ADD32 = 4'h2;
  parameter logic [3:0] OP_FADD64 = 4'h3;

  // pass kinds
  parameter logic [1:0] KIND_ENCODE = 2'd0;
  parameter logic [1:0] KIND_SORT = 2'd1;
  parameter logic [1:0] KIND_TREE = 2'd2;

  // tree
  parameter int TREE_LEVELS = 16;
  parameter int TREE_FANOUT = 8;

  /* verilator lint_on UNUSEDPARAM */

endpackage
