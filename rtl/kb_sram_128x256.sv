module kb_sram_128x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [6:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // four 64-bit macros side by side, one quarter of the word each
  for (genvar i = 0; i < 4; i++) begin : g_macro
    fakeram7_128x64 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data[64*i +: 64]),
      .rd_out  (read_data[64*i +: 64])
    );
  end

endmodule
