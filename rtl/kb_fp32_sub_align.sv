module kb_fp32_sub_align (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        nan,
  output logic        infinite,
  output logic        sign,
  output logic        subtract,
  output logic [7:0]  exponent,
  output logic [23:0] large_mantissa,
  output logic [26:0] small_mantissa
);

  logic        a_sign;
  logic [7:0]  a_exponent;
  logic [22:0] a_fraction;
  logic        b_sign;
  logic [7:0]  b_exponent;
  logic [22:0] b_fraction;
  logic        a_nan;
  logic        b_nan;
  logic        a_infinite;
  logic        b_infinite;
  logic        a_normal;
  logic        b_normal;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [4:0]  a_trailing;
  logic [4:0]  b_trailing;
  logic        swap;
  logic        b_later;
  logic        same_exponent;
  logic [7:0]  distance_ab;
  logic [7:0]  distance_ba;
  logic [4:0]  shift_ab;
  logic [4:0]  shift_ba;
  logic [4:0]  shift;
  logic [23:0] source;
  logic [4:0]  source_trailing;
  logic [25:0] shifted;
  logic        sticky;

  // unpack, b negated
  assign a_sign = a[31];
  assign a_exponent = a[30:23];
  assign a_fraction = a[22:0];
  assign b_sign = ~b[31];
  assign b_exponent = b[30:23];
  assign b_fraction = b[22:0];

  // classes
  assign a_nan = (a_exponent == 8'hFF) && (a_fraction != 23'd0);
  assign b_nan = (b_exponent == 8'hFF) && (b_fraction != 23'd0);
  assign a_infinite = (a_exponent == 8'hFF) && (a_fraction == 23'd0);
  assign b_infinite = (b_exponent == 8'hFF) && (b_fraction == 23'd0);
  assign a_normal = (a_exponent != 8'd0);
  assign b_normal = (b_exponent != 8'd0);

  // subnormal inputs are flushed to zero of their sign
  assign a_significand = a_normal ? {1'b1, a_fraction} : 24'd0;
  assign b_significand = b_normal ? {1'b1, b_fraction} : 24'd0;

  // nan and infinity
  assign nan = a_nan || b_nan || (a_infinite && b_infinite && (a_sign != b_sign));
  assign infinite = a_infinite || b_infinite;

  // order by magnitude
  assign swap = {b_exponent, b_significand[22:0]} > {a_exponent, a_significand[22:0]};
  assign subtract = a_sign != b_sign;

  // an infinite result takes the sign of the infinite operand
  always_comb begin
    if (a_infinite) begin
      sign = a_sign;
    end else if (b_infinite) begin
      sign = b_sign;
    end else if (swap) begin
      sign = b_sign;
    end else begin
      sign = a_sign;
    end
  end

  assign exponent = swap ? b_exponent : a_exponent;
  assign large_mantissa = swap ? b_significand : a_significand;

  // the shifter follows the exponent order alone, so the full magnitude compare only
  // enters at the last mux; with equal exponents nothing is shifted
  assign b_later = b_exponent > a_exponent;
  assign same_exponent = a_exponent == b_exponent;
  assign distance_ab = a_exponent - b_exponent;
  assign distance_ba = b_exponent - a_exponent;
  assign shift_ab = (distance_ab > 8'd26) ? 5'd27 : distance_ab[4:0];
  assign shift_ba = (distance_ba > 8'd26) ? 5'd27 : distance_ba[4:0];
  assign shift = b_later ? shift_ba : shift_ab;
  assign source = b_later ? a_significand : b_significand;
  assign shifted = {source, 2'b00} >> shift;

  // trailing zeros, for the sticky bit
  always_comb begin
    a_trailing = 5'd24;
    for (int i = 23; i >= 0; i--) begin
      if (a_significand[i]) begin
        a_trailing = 5'(i);
      end
    end
  end

  always_comb begin
    b_trailing = 5'd24;
    for (int i = 23; i >= 0; i--) begin
      if (b_significand[i]) begin
        b_trailing = 5'(i);
      end
    end
  end

  // sticky when the shift passes the lowest set bit
  assign source_trailing = b_later ? a_trailing : b_trailing;
  assign sticky = ({1'b0, shift} >= {1'b0, source_trailing} + 6'd3) && (source_trailing != 5'd24);

  always_comb begin
    if (same_exponent) begin
      small_mantissa = swap ? {a_significand, 3'b000} : {b_significand, 3'b000};
    end else begin
      small_mantissa = {shifted, sticky};
    end
  end

endmodule
