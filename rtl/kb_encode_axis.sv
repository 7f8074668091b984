module kb_encode_axis (
  input  logic [17:0] difference,
  input  logic [7:0]  scale,
  output logic [9:0]  coordinate
);

  logic       sign;
  logic [7:0] exponent;
  logic [8:0] fraction;
  logic       special;
  logic       zero;
  logic [9:0] power;
  logic [3:0] shift;

  // only the top 18 bits of the difference reach this stage
  assign sign = difference[17];
  assign exponent = difference[16:9];
  assign fraction = difference[8:0];

  // the subtractor's only nan is 7fc00000, so fraction[8] tells nan from infinity
  assign special = (exponent == 8'hFF);
  assign zero = (exponent == 8'h00);

  // unbiased exponent plus scale
  assign power = {2'b00, exponent} - 10'd127 + {{2{scale[7]}}, scale};
  assign shift = 4'd9 - power[3:0];

  always_comb begin
    if (sign || zero) begin
      coordinate = 10'd0;
    end else if (special) begin
      coordinate = fraction[8] ? 10'd0 : 10'd1023;
    end else if (power[9]) begin
      coordinate = 10'd0;
    end else if (power >= 10'd10) begin
      coordinate = 10'd1023;
    end else begin
      coordinate = {1'b1, fraction} >> shift;
    end
  end

endmodule
