module kb_fp32_sub_add #(
  parameter int KEEP_BITS = 24
) (
  input  logic [1:0]  mode,
  input  logic        infinite,
  input  logic        sign,
  input  logic        subtract,
  input  logic [7:0]  exponent,
  input  logic [23:0] large_mantissa,
  input  logic [26:0] small_mantissa,
  output logic        zero,
  output logic        result_sign,
  output logic [9:0]  result_exponent,
  output logic [KEEP_BITS-1:0] result_mantissa,
  output logic        increment
);

  localparam int DROP_BITS = 24 - KEEP_BITS;

  logic [27:0] large_extended;
  logic [27:0] small_extended;
  logic [27:0] sum;
  logic        zero_sign;
  logic        near;
  logic [4:0]  leading;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] near_normalized;
  logic [23:0] mantissa;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  near_exponent;
  logic [23:0] far_mantissa;
  logic        guard;
  logic        sticky;
  logic [9:0]  far_exponent;
  logic        far_increment;
  logic        far_carry;

  // add or subtract magnitudes
  assign large_extended = {1'b0, large_mantissa, 3'b000};
  assign small_extended = {1'b0, small_mantissa};
  assign sum = subtract ? large_extended - small_extended : large_extended + small_extended;

  // an exact zero takes the sign of the rounding mode, an infinity keeps its own
  assign zero = (sum == 28'd0);
  assign zero_sign = subtract ? (mode == 2'd1) : sign;
  assign result_sign = (zero && !infinite) ? zero_sign : sign;

  // a cancellation of two or more places needs exponents at most one apart and is exact,
  // so its normalizing shift runs beside the rounding decision instead of before it
  assign near = (sum[27:25] == 3'b000);

  always_comb begin
    leading = 5'd28;
    for (int i = 0; i < 25; i++) begin
      if (sum[i]) begin
        leading = 5'(27 - i);
      end
    end
  end

  assign near_normalized = sum << leading;
  assign near_exponent = {2'b00, exponent} + 10'd1 - {5'd0, leading};

  // otherwise at most one place of normalization
  always_comb begin
    if (sum[27]) begin
      far_mantissa = sum[27:4];
      guard = sum[3];
      sticky = |sum[2:0];
      far_exponent = {2'b00, exponent} + 10'd1;
    end else if (sum[26]) begin
      far_mantissa = sum[26:3];
      guard = sum[2];
      sticky = |sum[1:0];
      far_exponent = {2'b00, exponent};
    end else begin
      far_mantissa = sum[25:2];
      guard = sum[1];
      sticky = sum[0];
      far_exponent = {2'b00, exponent} - 10'd1;
    end
  end

  // round by mode
  always_comb begin
    case (mode)
      2'd1: far_increment = sign && (guard || sticky);
      2'd2: far_increment = !sign && (guard || sticky);
      default: far_increment = guard && (sticky || far_mantissa[0]);
    endcase
  end

  // a user that keeps only the top bits gets the rounding carry into them. The dropped bits
  // are reduced for each alignment ahead of the late select, which keeps them off the end of the add.
  if (DROP_BITS == 0) begin : g_full
    assign far_carry = far_increment;
  end else begin : g_carry
    assign far_carry = far_increment && (sum[27] ? (&sum[DROP_BITS+3:4]) : sum[26] ? (&sum[DROP_BITS+2:3]) : (&sum[DROP_BITS+1:2]));
  end

  assign mantissa = near ? near_normalized[27:4] : far_mantissa;
  assign result_mantissa = mantissa[23 -: KEEP_BITS];
  assign result_exponent = near ? near_exponent : far_exponent;
  assign increment = !near && far_carry;

endmodule
