module kb_tree_plane (
  input  logic        clk,
  input  logic        rst,
  input  logic        step,
  input  logic        round_up,
  input  logic [31:0] value,
  input  logic [31:0] origin,
  input  logic [9:0]  offset,
  output logic [31:0] difference,
  output logic [7:0]  quantized
);

  logic        origin_sign_in;
  logic [7:0]  origin_exponent_in;
  logic [23:0] origin_significand_in;
  logic [4:0]  origin_trailing_in;
  logic        origin_nan_in;
  logic        origin_infinite_in;
  logic        origin_sign;
  logic [7:0]  origin_exponent;
  logic [23:0] origin_significand;
  logic [4:0]  origin_trailing;
  logic        origin_nan;
  logic        origin_infinite;
  logic        value_sign;
  logic [7:0]  value_exponent;
  logic [23:0] value_significand;
  logic [4:0]  value_trailing;
  logic        value_nan;
  logic        value_infinite;
  logic        align_nan;
  logic        align_infinite;
  logic        align_sign;
  logic        align_subtract;
  logic [7:0]  align_exponent;
  logic [23:0] align_large;
  logic [26:0] align_small;
  logic        aligned_round_up;
  logic        rounded_up;
  logic        aligned_nan;
  logic        aligned_infinite;
  logic        aligned_sign;
  logic        aligned_subtract;
  logic [7:0]  aligned_exponent;
  logic [23:0] aligned_large;
  logic [26:0] aligned_small;
  logic        sum_zero;
  logic        sum_sign;
  logic [9:0]  sum_exponent;
  logic [23:0] sum_mantissa;
  logic        sum_increment;
  logic        added_round_up;
  logic        added_nan;
  logic        added_infinite;
  logic        added_zero;
  logic        added_sign;
  logic [9:0]  added_exponent;
  logic [23:0] added_mantissa;
  logic        added_increment;
  logic [31:0] rounded;
  logic        negative;
  logic [7:0]  exponent;
  logic [23:0] mantissa;
  logic        is_nan;
  logic        is_infinite;
  logic        is_zero;
  logic [9:0]  position;
  logic [2:0]  right_shift;
  logic [7:0]  integer_part;
  logic [7:0]  lost_mask;
  logic        inexact;
  logic [8:0]  ceiling;
  logic        value_tiny;
  logic        value_widen;
  logic [7:0]  value_exponent_bound;
  logic [23:0] value_significand_bound;
  logic [4:0]  value_trailing_bound;
  logic        origin_tiny;
  logic        origin_widen;
  logic [7:0]  origin_exponent_bound;
  logic [23:0] origin_significand_bound;
  logic [4:0]  origin_trailing_bound;
  logic        added_tiny;
  logic [31:0] bounded;

  // Subnormal operands and tiny differences are replaced by 0 or 2^-126 of their sign, whichever
  // keeps the difference a bound in its rounding direction: down for child minima, up for child
  // maxima and the extent.

  // the origin holds still from before the first step of a node to its last, so it is
  // unpacked into registers in the cycles without a step
  kb_fp32_sub_unpack u_origin (
    .value       (origin),
    .sign        (origin_sign_in),
    .exponent    (origin_exponent_in),
    .significand (origin_significand_in),
    .trailing    (origin_trailing_in),
    .nan         (origin_nan_in),
    .infinite    (origin_infinite_in)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      origin_sign <= 1'b0;
      origin_exponent <= 8'd0;
      origin_significand <= 24'd0;
      origin_trailing <= 5'd0;
      origin_nan <= 1'b0;
      origin_infinite <= 1'b0;
    end else if (!step) begin
      origin_sign <= origin_sign_in;
      origin_exponent <= origin_exponent_in;
      origin_significand <= origin_significand_in;
      origin_trailing <= origin_trailing_in;
      origin_nan <= origin_nan_in;
      origin_infinite <= origin_infinite_in;
    end
  end

  // The unpacked subnormal is a zero with exponent 0 and a nonzero fraction (fewer than 23 trailing
  // zeros), so 2^-126 takes one bit of the exponent and the hidden bit. The origin is subtracted:
  // raised for a minimum, lowered for a maximum.
  assign origin_tiny = (origin_exponent == 8'd0) && (origin_trailing != 5'd23);
  assign origin_widen = origin_tiny && (origin_sign == round_up);
  assign origin_exponent_bound = {origin_exponent[7:1], origin_exponent[0] | origin_widen};
  assign origin_significand_bound = {origin_significand[23] | origin_widen, origin_significand[22:0]};
  assign origin_trailing_bound = origin_widen ? 5'd23 : origin_trailing;

  // stage 1: exponent compare and alignment
  kb_fp32_sub_unpack u_value (
    .value       (value),
    .sign        (value_sign),
    .exponent    (value_exponent),
    .significand (value_significand),
    .trailing    (value_trailing),
    .nan         (value_nan),
    .infinite    (value_infinite)
  );

  // the plane: lowered for a minimum, raised for a maximum
  assign value_tiny = (value[30:23] == 8'd0) && (value[22:0] != 23'd0);
  assign value_widen = value_tiny && (value_sign != round_up);
  assign value_exponent_bound = {value_exponent[7:1], value_exponent[0] | value_widen};
  assign value_significand_bound = {value_significand[23] | value_widen, value_significand[22:0]};
  assign value_trailing_bound = value_widen ? 5'd23 : value_trailing;

  kb_fp32_sub_align u_align (
    .a_sign         (value_sign),
    .a_exponent     (value_exponent_bound),
    .a_significand  (value_significand_bound),
    .a_trailing     (value_trailing_bound),
    .a_nan          (value_nan),
    .a_infinite     (value_infinite),
    .b_sign         (origin_sign),
    .b_exponent     (origin_exponent_bound),
    .b_significand  (origin_significand_bound),
    .b_trailing     (origin_trailing_bound),
    .b_nan          (origin_nan),
    .b_infinite     (origin_infinite),
    .nan            (align_nan),
    .infinite       (align_infinite),
    .sign           (align_sign),
    .subtract       (align_subtract),
    .exponent       (align_exponent),
    .large_mantissa (align_large),
    .small_mantissa (align_small)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_round_up <= 1'b0;
      aligned_nan <= 1'b0;
      aligned_infinite <= 1'b0;
      aligned_sign <= 1'b0;
      aligned_subtract <= 1'b0;
      aligned_exponent <= 8'd0;
      aligned_large <= 24'd0;
      aligned_small <= 27'd0;
    end else if (step) begin
      aligned_round_up <= round_up;
      aligned_nan <= align_nan;
      aligned_infinite <= align_infinite;
      aligned_sign <= align_sign;
      aligned_subtract <= align_subtract;
      aligned_exponent <= align_exponent;
      aligned_large <= align_large;
      aligned_small <= align_small;
    end
  end

  // stage 2: add, and decide the rounding toward the outside of the box
  kb_fp32_sub_add u_add (
    .mode            (aligned_round_up ? 2'd2 : 2'd1),
    .infinite        (aligned_infinite),
    .sign            (aligned_sign),
    .subtract        (aligned_subtract),
    .exponent        (aligned_exponent),
    .large_mantissa  (aligned_large),
    .small_mantissa  (aligned_small),
    .zero            (sum_zero),
    .result_sign     (sum_sign),
    .result_exponent (sum_exponent),
    .result_mantissa (sum_mantissa),
    .increment       (sum_increment)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      added_round_up <= 1'b0;
      added_nan <= 1'b0;
      added_infinite <= 1'b0;
      added_zero <= 1'b0;
      added_sign <= 1'b0;
      added_exponent <= 10'd0;
      added_mantissa <= 24'd0;
      added_increment <= 1'b0;
    end else if (step) begin
      added_round_up <= aligned_round_up;
      added_nan <= aligned_nan;
      added_infinite <= aligned_infinite;
      added_zero <= sum_zero;
      added_sign <= sum_sign;
      added_exponent <= sum_exponent;
      added_mantissa <= sum_mantissa;
      added_increment <= sum_increment;
    end
  end

  // stage 3: round and pack
  kb_fp32_sub_round u_round (
    .mode       (added_round_up ? 2'd2 : 2'd1),
    .nan        (added_nan),
    .infinite   (added_infinite),
    .zero       (added_zero),
    .sign       (added_sign),
    .exponent   (added_exponent),
    .mantissa   (added_mantissa),
    .increment  (added_increment),
    .difference (rounded)
  );

  // a tiny difference, packed as a zero of its sign, goes to 0 or 2^-126, away from the box's inside
  assign added_tiny = !added_nan && !added_infinite && !added_zero && (added_exponent[9] || (added_exponent == 10'd0));
  assign bounded = {rounded[31:24], rounded[23] | (added_tiny && (added_sign != added_round_up)), rounded[22:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      rounded_up <= 1'b0;
      difference <= 32'd0;
    end else if (step) begin
      rounded_up <= added_round_up;
      difference <= bounded;
    end
  end

  // scale by 2^-e, floor or ceiling, clamp to a byte
  assign negative = difference[31];
  assign exponent = difference[30:23];
  assign mantissa = {1'b1, difference[22:0]};
  assign is_nan = (exponent == 8'hFF) && (difference[22:0] != 23'd0);
  assign is_infinite = (exponent == 8'hFF) && (difference[22:0] == 23'd0);
  assign is_zero = (exponent == 8'd0);

  // the scaled value is 1.f * 2^position, and offset is 127 + e
  assign position = {2'b00, exponent} - offset;
  assign right_shift = 3'd7 - position[2:0];
  assign integer_part = mantissa[23:16] >> right_shift;
  assign lost_mask = ~(8'hFF << right_shift);
  assign inexact = (|mantissa[15:0]) || (|(mantissa[23:16] & lost_mask));
  assign ceiling = {1'b0, integer_part} + {8'd0, inexact};

  always_comb begin
    if (is_nan) begin
      quantized = rounded_up ? 8'd255 : 8'd0;
    end else if (negative || is_zero) begin
      quantized = 8'd0;
    end else if (is_infinite) begin
      quantized = 8'd255;
    end else if (!position[9] && (position[8:3] != 6'd0)) begin
      quantized = 8'd255;
    end else if (position[9]) begin
      quantized = rounded_up ? 8'd1 : 8'd0;
    end else if (rounded_up && ceiling[8]) begin
      quantized = 8'd255;
    end else if (rounded_up) begin
      quantized = ceiling[7:0];
    end else begin
      quantized = integer_part;
    end
  end

endmodule
