module kb_carry_save_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int LOW = WIDTH - 1;

  logic [LOW-1:0] majority;

  assign sum = a ^ b ^ c;

  // carry out of the top bit is dropped (the pair adds modulo 2^WIDTH)
  assign majority = (a[LOW-1:0] & b[LOW-1:0]) | (a[LOW-1:0] & c[LOW-1:0]) | (b[LOW-1:0] & c[LOW-1:0]);
  assign carry = {majority, 1'b0};

endmodule
