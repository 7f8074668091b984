module kb_carry_save_tree (
  input  logic [9:0][31:0] operand,
  output logic [31:0]      sum,
  output logic [31:0]      carry
);

  logic [7:0][31:0] level_sum;
  logic [7:0][31:0] level_carry;

  // ten operands to seven
  kb_carry_save_adder u_compress0 (
    .a     (operand[0]),
    .b     (operand[1]),
    .c     (operand[2]),
    .sum   (level_sum[0]),
    .carry (level_carry[0])
  );

  kb_carry_save_adder u_compress1 (
    .a     (operand[3]),
    .b     (operand[4]),
    .c     (operand[5]),
    .sum   (level_sum[1]),
    .carry (level_carry[1])
  );

  kb_carry_save_adder u_compress2 (
    .a     (operand[6]),
    .b     (operand[7]),
    .c     (operand[8]),
    .sum   (level_sum[2]),
    .carry (level_carry[2])
  );

  // seven to five
  kb_carry_save_adder u_compress3 (
    .a     (level_sum[0]),
    .b     (level_carry[0]),
    .c     (level_sum[1]),
    .sum   (level_sum[3]),
    .carry (level_carry[3])
  );

  kb_carry_save_adder u_compress4 (
    .a     (level_carry[1]),
    .b     (level_sum[2]),
    .c     (level_carry[2]),
    .sum   (level_sum[4]),
    .carry (level_carry[4])
  );

  // five to four
  kb_carry_save_adder u_compress5 (
    .a     (level_sum[3]),
    .b     (level_carry[3]),
    .c     (level_sum[4]),
    .sum   (level_sum[5]),
    .carry (level_carry[5])
  );

  // four to three
  kb_carry_save_adder u_compress6 (
    .a     (level_sum[5]),
    .b     (level_carry[5]),
    .c     (level_carry[4]),
    .sum   (level_sum[6]),
    .carry (level_carry[6])
  );

  // three to two
  kb_carry_save_adder u_compress7 (
    .a     (level_sum[6]),
    .b     (level_carry[6]),
    .c     (operand[9]),
    .sum   (level_sum[7]),
    .carry (level_carry[7])
  );

  assign sum = level_sum[7];
  assign carry = level_carry[7];

endmodule
