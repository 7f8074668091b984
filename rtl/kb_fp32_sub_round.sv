module kb_fp32_sub_round (
  input  logic [1:0]  mode,
  input  logic        nan,
  input  logic        infinite,
  input  logic        zero,
  input  logic        sign,
  input  logic [9:0]  exponent,
  input  logic [23:0] mantissa,
  input  logic        increment,
  output logic [31:0] difference
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  final_exponent;
  logic        underflow;
  logic        overflow;
  logic [31:0] overflow_value;

  // a carry out of the mantissa leaves rounded[22:0] at zero
  assign rounded = {1'b0, mantissa} + {24'd0, increment};
  assign final_exponent = exponent + {9'd0, rounded[24]};

  // a tiny result is flushed by its exponent before rounding
  assign underflow = exponent[9] || (exponent == 10'd0);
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
    end else if (zero || underflow) begin
      difference = {sign, 31'd0};
    end else if (overflow) begin
      difference = overflow_value;
    end else begin
      difference = {sign, final_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
