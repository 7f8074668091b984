module kb_lowest_set #(
  parameter int WIDTH = 256,
  parameter int GROUP = 16
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int GROUPS = WIDTH / GROUP;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int BIT_BITS = $clog2(GROUP);

  logic [GROUPS-1:0]     group_any;
  logic [GROUP_BITS-1:0] group_index;
  logic [GROUP-1:0]      group_bits;
  logic [BIT_BITS-1:0]   bit_index;

  // lowest group with a bit set, then the lowest bit inside it
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = bits[g*GROUP +: GROUP] != '0;
    end
  end

  always_comb begin
    group_index = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group_index = GROUP_BITS'(g);
      end
    end
  end

  assign group_bits = bits[group_index*GROUP +: GROUP];

  always_comb begin
    bit_index = '0;
    for (int b = GROUP - 1; b >= 0; b--) begin
      if (group_bits[b]) begin
        bit_index = BIT_BITS'(b);
      end
    end
  end

  assign found = group_any != '0;
  assign index = {group_index, bit_index};

endmodule
