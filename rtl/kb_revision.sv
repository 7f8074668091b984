module kb_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  // Both tie cells of every bit stay in the layout side by side, so that a change of one via or wire on the metal
  // layers turns the bit over without a change to the base layers.
  for (genvar k = 0; k < 8; k++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    assign revision[k] = VALUE[k] ? high : low;
  end

endmodule
