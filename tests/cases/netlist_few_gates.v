module few_gates(clk, enable, d, q);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire gated;
  wire gated_buffered;
  wire clk_inverted;
  wire clk_restored;

  ICGx1_ASAP7_75t_R \u_gate.u_icg  (
    .GCLK(gated),
    .CLK(clk),
    .ENA(enable),
    .SE(1'b0)
  );
  BUFx2_ASAP7_75t_SL gate_buffer (
    .A(gated),
    .Y(gated_buffered)
  );
  INVx1_ASAP7_75t_SL clock_inverter (
    .A(clk),
    .Y(clk_inverted)
  );
  INVx2_ASAP7_75t_L clock_restorer (
    .A(clk_inverted),
    .Y(clk_restored)
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[0]  (
    .QN(q[0]),
    .CLK(gated_buffered),
    .D(d[0])
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[1]  (
    .QN(q[1]),
    .CLK(clk),
    .D(d[1])
  );
  SDFHx1_ASAP7_75t_SL \q_reg[2]  (
    .QN(q[2]),
    .CLK(clk_restored),
    .D(d[2]),
    .SE(1'b0),
    .SI(1'b0)
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[3]  (
    .QN(q[3]),
    .CLK(clk),
    .D(d[3])
  );
  TAPCELL_ASAP7_75t_R tap_0 ();
  FILLER_ASAP7_75t_R fill_0 ();
endmodule
