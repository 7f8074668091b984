module kb_fp32_sub_round (
  input  logic [1:0]  mode,
  input  logic        nan,
  input  logic        infinite,
  input  logic        sign,
  input  logic        subtract,
  input  logic [7:0]  exponent,
  input  logic [23:0] large_mantissa,
  input  logic [26:0] small_mantissa,
  output logic [31:0] difference
);

  logic [27:0] large_extended;
  logic [27:0] small_extended;
  logic [27:0] sum;
  logic        zero;
  logic        zero_sign;
  logic        near;
  logic [4:0]  leading;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] near_normalized;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  near_exponent;
  logic        near_underflow;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic [9:0]  far_exponent;
  logic        increment;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  final_exponent;
  logic        far_underflow;
  logic        overflow;
  logic [31:0] overflow_value;

  // add or subtract magnitudes
  assign large_extended = {1'b0, large_mantissa, 3'b000};
  assign small_extended = {1'b0, small_mantissa};
  assign sum = subtract ? large_extended - small_extended : large_extended + small_extended;

  assign zero = (sum == 28'd0);
  assign zero_sign = subtract ? (mode == 2'd1) : sign;

  // a cancellation of two or more places needs exponents at most one apart and is exact,
  // so its normalizing shift runs beside the rounding instead of before it
  assign near = (sum[27:25] == 3'b000);

  always_comb begin
    leading = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (sum[i]) begin
        leading = 5'(27 - i);
      end
    end
  end

  assign near_normalized = sum << leading;
  assign near_exponent = {2'b00, exponent} + 10'd1 - {5'd0, leading};
  assign near_underflow = near_exponent[9] || (near_exponent == 10'd0);

  // otherwise at most one place of normalization
  always_comb begin
    if (sum[27]) begin
      mantissa = sum[27:4];
      guard = sum[3];
      sticky = |sum[2:0];
      far_exponent = {2'b00, exponent} + 10'd1;
    end else if (sum[26]) begin
      mantissa = sum[26:3];
      guard = sum[2];
      sticky = |sum[1:0];
      far_exponent = {2'b00, exponent};
    end else begin
      mantissa = sum[25:2];
      guard = sum[1];
      sticky = sum[0];
      far_exponent = {2'b00, exponent} - 10'd1;
    end
  end

  // round by mode
  always_comb begin
    case (mode)
      2'd1: increment = sign && (guard || sticky);
      2'd2: increment = !sign && (guard || sticky);
      default: increment = guard && (sticky || mantissa[0]);
    endcase
  end

  // a carry out of the mantissa leaves rounded[22:0] at zero
  assign rounded = {1'b0, mantissa} + {24'd0, increment};
  assign final_exponent = far_exponent + {9'd0, rounded[24]};
  assign far_underflow = far_exponent[9] || (far_exponent == 10'd0);
  assign overflow = !final_exponent[9] && (final_exponent >= 10'd255);

  // directed rounding keeps the largest finite value when it rounds toward zero
  always_comb begin
    case (mode)
      2'd1: overflow_value = sign ? 32'hFF80_0000 : 32'h7F7F_FFFF;
      2'd2: overflow_value = sign ? 32'hFF7F_FFFF : 32'h7F80_0000;
      default: overflow_value = {sign, 31'h7F80_0000};
    endcase
  end

  // pack
  always_comb begin
    if (nan) begin
      difference = 32'h7FC0_0000;
    end else if (infinite) begin
      difference = {sign, 31'h7F80_0000};
    end else if (zero) begin
      difference = {zero_sign, 31'd0};
    end else if (near) begin
      difference = near_underflow ? {sign, 31'd0} : {sign, near_exponent[7:0], near_normalized[26:4]};
    end else if (far_underflow) begin
      difference = {sign, 31'd0};
    end else if (overflow) begin
      difference = overflow_value;
    end else begin
      difference = {sign, final_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
