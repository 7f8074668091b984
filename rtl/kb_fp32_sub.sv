module kb_fp32_sub (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [1:0]  mode,
  output logic [31:0] difference
);

  logic        nan;
  logic        infinite;
  logic        sign;
  logic        subtract;
  logic [7:0]  exponent;
  logic [23:0] large_mantissa;
  logic [26:0] small_mantissa;

  kb_fp32_sub_align u_align (
    .a              (a),
    .b              (b),
    .nan            (nan),
    .infinite       (infinite),
    .sign           (sign),
    .subtract       (subtract),
    .exponent       (exponent),
    .large_mantissa (large_mantissa),
    .small_mantissa (small_mantissa)
  );

  kb_fp32_sub_round u_round (
    .mode           (mode),
    .nan            (nan),
    .infinite       (infinite),
    .sign           (sign),
    .subtract       (subtract),
    .exponent       (exponent),
    .large_mantissa (large_mantissa),
    .small_mantissa (small_mantissa),
    .difference     (difference)
  );

endmodule
