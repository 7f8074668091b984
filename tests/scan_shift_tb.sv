`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_CYCLES = 64;
  localparam int MAX_LENGTH = 8192;

  // shift mode: both clocks at 10 ns, scan_en and test_mode high
  real period_ns = 10.0;
  logic clk = 1'b0;

  initial begin
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire rr_ready;
  wire st0_valid;
  wire st1_valid;
  wire st2_valid;
  wire st3_valid;
  wire [111:0] st0_req;
  wire [111:0] st1_req;
  wire [111:0] st2_req;
  wire [111:0] st3_req;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;

  kookaburra dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .pclk      (clk),
    .presetn   (1'b1),
    .rr_valid  (1'b0),
    .rr_ready  (rr_ready),
    .rr_data   (256'd0),
    .rr_atomic (1'b0),
    .st0_valid (st0_valid),
    .st0_ready (1'b0),
    .st0_req   (st0_req),
    .st1_valid (st1_valid),
    .st1_ready (1'b0),
    .st1_req   (st1_req),
    .st2_valid (st2_valid),
    .st2_ready (1'b0),
    .st2_req   (st2_req),
    .st3_valid (st3_valid),
    .st3_ready (1'b0),
    .st3_req   (st3_req),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .paddr     (12'd0),
    .pwdata    (32'd0),
    .pstrb     (4'd0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // chain lengths from the stitching report
  int length[CHAINS];
  int longest = 0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", k), length[k])) begin
        $error("no +chain%0d_length given", k);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (length[k] < 1 || length[k] > MAX_LENGTH) begin
        $error("chain %0d length %0d out of range", k, length[k]);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (length[k] > longest) longest = length[k];
    end
  end

  // pattern per chain
  // Each SDFH stage holds its input and drives QN, so a chain of odd length returns the pattern inverted.
  logic [31:0] lfsr[CHAINS];
  bit sent[CHAINS][$];
  int cycle = 0;
  int checked[CHAINS];
  int mismatches[CHAINS];
  int first_mismatch[CHAINS];

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h1234_5678 ^ (32'h9e37_79b9 * (k + 1));
      checked[k] = 0;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
    end
  end

  always @(negedge clk) begin
    for (int k = 0; k < CHAINS; k++) begin
      logic expected;
      // the bit driven at the negedge of cycle i reaches scan_out after the edge of cycle i + length
      if (cycle > length[k]) begin
        expected = sent[k][cycle - length[k] - 1] ^ length[k][0];
        checked[k]++;
        if (scan_out[k] !== expected) begin
          mismatches[k]++;
          if (first_mismatch[k] < 0) first_mismatch[k] = cycle;
        end
      end
      lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
      scan_in[k] = lfsr[k][0];
      sent[k].push_back(lfsr[k][0]);
    end
  end

  always @(posedge clk) cycle++;

  int failed_chains = 0;

  initial begin
    #(period_ns * 2);
    wait (longest > 0);
    repeat (longest + EXTRA_CYCLES) @(posedge clk);
    @(negedge clk);
    #(period_ns / 4.0);
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d length %0d checked %0d mismatches %0d first at cycle %0d",
               k, length[k], checked[k], mismatches[k], first_mismatch[k]);
      if (mismatches[k] != 0 || checked[k] < EXTRA_CYCLES / 2) failed_chains++;
    end
    $display("FIGURE scan_chains_failing %0d", failed_chains);
    if (failed_chains != 0) begin
      $error("%0d scan chains do not shift", failed_chains);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
