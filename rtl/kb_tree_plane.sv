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

  // stage 1: exponent compare and alignment
  kb_fp32_sub_align u_align (
    .a              (value),
    .b              (origin),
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

  // stage 2: add, normalize and round toward the outside of the box
  kb_fp32_sub_round u_round (
    .mode           (aligned_round_up ? 2'd2 : 2'd1),
    .nan            (aligned_nan),
    .infinite       (aligned_infinite),
    .sign           (aligned_sign),
    .subtract       (aligned_subtract),
    .exponent       (aligned_exponent),
    .large_mantissa (aligned_large),
    .small_mantissa (aligned_small),
    .difference     (rounded)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rounded_up <= 1'b0;
      difference <= 32'd0;
    end else if (step) begin
      rounded_up <= aligned_round_up;
      difference <= rounded;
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
