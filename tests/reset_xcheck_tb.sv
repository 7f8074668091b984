`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int RESET_PCLK_CYCLES = 12;
  localparam int SETTLE_CYCLES = 4;
  localparam int CORE_CYCLES_AFTER = 400;
  localparam int PCLK_CYCLES_AFTER = 40;

  real period_ns = 0.909;
  real pclk_period_ns = 5.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(pclk_period_ns / 2.0) pclk = 1'b1;
      #(pclk_period_ns / 2.0) pclk = 1'b0;
    end
  end

  // inputs held at known levels, functional mode
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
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
  wire [7:0] scan_out;

  kookaburra dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .rr_valid  (1'b0),
    .rr_ready  (rr_ready),
    .rr_data   (256'd0),
    .rr_atomic (1'b0),
    .st0_valid (st0_valid),
    .st0_ready (1'b1),
    .st0_req   (st0_req),
    .st1_valid (st1_valid),
    .st1_ready (1'b1),
    .st1_req   (st1_req),
    .st2_valid (st2_valid),
    .st2_ready (1'b1),
    .st2_req   (st2_req),
    .st3_valid (st3_valid),
    .st3_ready (1'b1),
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
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // control outputs
  // prdata and the request payloads are data, qualified by psel and stK_valid, and are not checked.
  wire [4:0] core_controls = {st3_valid, st2_valid, st1_valid, st0_valid, rr_ready};
  wire [2:0] apb_controls = {irq, pslverr, pready};
  string core_names[5] = '{"rr_ready", "st0_valid", "st1_valid", "st2_valid", "st3_valid"};
  string apb_names[3] = '{"pready", "pslverr", "irq"};

  bit checking = 1'b0;
  int unknown_outputs = 0;
  bit core_seen[5];
  bit apb_seen[3];

  always @(negedge clk) begin
    if (checking) begin
      for (int i = 0; i < 5; i++) begin
        if ((core_controls[i] === 1'bx || core_controls[i] === 1'bz) && !core_seen[i]) begin
          core_seen[i] = 1'b1;
          unknown_outputs++;
          $display("UNKNOWN %s is %b at %0.3f ns (rst_n %b)", core_names[i], core_controls[i], $realtime, rst_n);
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      for (int i = 0; i < 3; i++) begin
        if ((apb_controls[i] === 1'bx || apb_controls[i] === 1'bz) && !apb_seen[i]) begin
          apb_seen[i] = 1'b1;
          unknown_outputs++;
          $display("UNKNOWN %s is %b at %0.3f ns (presetn %b)", apb_names[i], apb_controls[i], $realtime, presetn);
        end
      end
    end
  end

  // both resets asserted from the start, then released together
  // Checking starts a few cycles into reset, once the reset synchronizers hold the port level. Before the first
  // edge some output must still be unknown, or the run did not start from X and proves nothing.
  initial begin
    #0.1;
    if (!$isunknown({core_controls, apb_controls})) begin
      $error("every control output is known before the first clock edge: the netlist did not start from X");
      $display("RESET XCHECK FAIL");
      $finish;
    end
    repeat (SETTLE_CYCLES) @(posedge pclk);
    checking = 1'b1;
    repeat (RESET_PCLK_CYCLES - SETTLE_CYCLES) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("resets released at %0.3f ns", $realtime);
    fork
      repeat (CORE_CYCLES_AFTER) @(posedge clk);
      repeat (PCLK_CYCLES_AFTER) @(posedge pclk);
    join
    @(negedge pclk);
    @(negedge clk);
    $display("FIGURE reset_unknown_outputs %0d", unknown_outputs);
    if (unknown_outputs != 0) begin
      $error("%0d control outputs were X or Z around reset", unknown_outputs);
      $display("RESET XCHECK FAIL");
    end else begin
      $display("RESET XCHECK PASS");
    end
    $finish;
  end

endmodule
