module kb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  // the port level is the data of both flops, so they need no reset of their own
  logic meta;
  logic sync;

  always_ff @(posedge clk) begin
    meta <= ~rst_n;
    sync <= meta;
  end

  // scan drives the domain reset straight from the port
  assign rst = test_mode ? ~rst_n : sync;

endmodule
