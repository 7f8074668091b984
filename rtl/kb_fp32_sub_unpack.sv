module kb_fp32_sub_unpack (
  input  logic [31:0] value,
  output logic        sign,
  output logic [7:0]  exponent,
  output logic [23:0] significand,
  output logic [4:0]  trailing,
  output logic        nan,
  output logic        infinite
);

  logic [22:0] fraction;
  logic        normal;

  assign sign = value[31];
  assign exponent = value[30:23];
  assign fraction = value[22:0];

  // classes
  assign nan = (exponent == 8'hFF) && (fraction != 23'd0);
  assign infinite = (exponent == 8'hFF) && (fraction == 23'd0);
  assign normal = (exponent != 8'd0);

  // subnormals are flushed to zero of their sign
  assign significand = normal ? {1'b1, fraction} : 24'd0;

  // trailing zeros below the hidden bit, counted without the flush to keep the exponent test
  // off this path. A zero is told by its significand instead.
  always_comb begin
    trailing = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (fraction[i]) begin
        trailing = 5'(i);
      end
    end
  end

endmodule
