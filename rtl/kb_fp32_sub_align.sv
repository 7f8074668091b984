module kb_fp32_sub_align (
  input  logic        a_sign,
  input  logic [7:0]  a_exponent,
  input  logic [23:0] a_significand,
  input  logic [4:0]  a_trailing,
  input  logic        a_nan,
  input  logic        a_infinite,
  input  logic        b_sign,
  input  logic [7:0]  b_exponent,
  input  logic [23:0] b_significand,
  input  logic [4:0]  b_trailing,
  input  logic        b_nan,
  input  logic        b_infinite,
  output logic        nan,
  output logic        infinite,
  output logic        sign,
  output logic        subtract,
  output logic [7:0]  exponent,
  output logic [23:0] large_mantissa,
  output logic [26:0] small_mantissa
);

  logic        b_negated;
  logic        swap;
  logic        b_later;
  logic        same_exponent;
  logic [8:0]  distance_ab;
  logic [7:0]  distance_ba;
  logic [4:0][25:0] steps_a;
  logic [4:0][25:0] steps_b;
  logic [25:0] shifted_a;
  logic [25:0] shifted_b;
  logic        sticky_a;
  logic        sticky_b;

  // b enters negated
  assign b_negated = ~b_sign;

  // nan and infinity
  assign nan = a_nan || b_nan || (a_infinite && b_infinite && (a_sign != b_negated));
  assign infinite = a_infinite || b_infinite;

  // order by magnitude
  assign swap = {b_exponent, b_significand[22:0]} > {a_exponent, a_significand[22:0]};
  assign subtract = a_sign != b_negated;

  // an infinite result takes the sign of the infinite operand
  always_comb begin
    if (a_infinite) begin
      sign = a_sign;
    end else if (b_infinite) begin
      sign = b_negated;
    end else if (swap) begin
      sign = b_negated;
    end else begin
      sign = a_sign;
    end
  end

  assign exponent = swap ? b_exponent : a_exponent;
  assign large_mantissa = swap ? b_significand : a_significand;

  // both operands are shifted by their own distance, and the exponent order picks one
  // at the end, so no compare sits in front of a shifter
  assign distance_ab = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign distance_ba = b_exponent - a_exponent;
  assign b_later = distance_ab[8];
  assign same_exponent = a_exponent == b_exponent;

  // the shifters take the distance from its low bit up, in the order in which the
  // subtraction delivers its bits
  assign steps_a[0] = distance_ba[0] ? {1'b0, a_significand, 1'b0} : {a_significand, 2'b00};
  assign steps_b[0] = distance_ab[0] ? {1'b0, b_significand, 1'b0} : {b_significand, 2'b00};

  for (genvar level = 1; level < 5; level++) begin : g_shift
    assign steps_a[level] = distance_ba[level] ? steps_a[level-1] >> (1 << level) : steps_a[level-1];
    assign steps_b[level] = distance_ab[level] ? steps_b[level-1] >> (1 << level) : steps_b[level-1];
  end

  assign shifted_a = (distance_ba[7:5] != 3'd0) ? 26'd0 : steps_a[4];
  assign shifted_b = (distance_ab[7:5] != 3'd0) ? 26'd0 : steps_b[4];

  // sticky when the shift passes the lowest set bit
  assign sticky_a = ({1'b0, distance_ba} >= {4'd0, a_trailing} + 9'd3) && a_significand[23];
  assign sticky_b = ({1'b0, distance_ab[7:0]} >= {4'd0, b_trailing} + 9'd3) && b_significand[23];

  always_comb begin
    if (same_exponent) begin
      small_mantissa = swap ? {a_significand, 3'b000} : {b_significand, 3'b000};
    end else if (b_later) begin
      small_mantissa = {shifted_a, sticky_a};
    end else begin
      small_mantissa = {shifted_b, sticky_b};
    end
  end

endmodule
