module kb_lowest_set #(
  parameter int WIDTH = 256,
  parameter int GROUP = 16
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index,
  output logic [WIDTH-1:0]         onehot
);

  localparam int GROUPS = WIDTH / GROUP;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int BIT_BITS = $clog2(GROUP);
  localparam int INDEX_BITS = $clog2(WIDTH);

  logic [GROUPS-1:0]                     group_any;
  logic [GROUPS-1:0]                     group_first;
  logic [GROUPS-1:0][GROUP-1:0]          bit_first;
  logic [GROUPS-1:0][BIT_BITS-1:0]       bit_index;
  logic [GROUP_BITS-1:0]                 group_index;
  logic [BIT_BITS-1:0]                   chosen_bit;
  logic [GROUP_BITS:0][GROUPS-1:0]       group_below;
  logic [GROUPS-1:0][BIT_BITS:0][GROUP-1:0] bit_below;

  // every group resolves its own lowest bit while the groups are ranked, so the two
  // encoders run side by side and meet in one and-or level
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = bits[g*GROUP +: GROUP] != '0;
    end
  end

  // lowest group
  assign group_below[0] = {group_any[GROUPS-2:0], 1'b0};

  for (genvar level = 1; level <= GROUP_BITS; level++) begin : g_group_level
    localparam int DISTANCE = 1 << (level - 1);
    assign group_below[level] = group_below[level-1] | {group_below[level-1][GROUPS-1-DISTANCE:0], {DISTANCE{1'b0}}};
  end

  assign group_first = group_any & ~group_below[GROUP_BITS];

  // lowest bit inside each group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign bit_below[g][0] = {bits[g*GROUP +: GROUP-1], 1'b0};

    for (genvar level = 1; level <= BIT_BITS; level++) begin : g_bit_level
      localparam int DISTANCE = 1 << (level - 1);
      assign bit_below[g][level] = bit_below[g][level-1] | {bit_below[g][level-1][GROUP-1-DISTANCE:0], {DISTANCE{1'b0}}};
    end

    assign bit_first[g] = bits[g*GROUP +: GROUP] & ~bit_below[g][BIT_BITS];
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      bit_index[g] = '0;
      for (int b = 0; b < GROUP; b++) begin
        if (bit_first[g][b]) begin
          bit_index[g] = bit_index[g] | BIT_BITS'(b);
        end
      end
    end
  end

  // meet
  always_comb begin
    group_index = '0;
    chosen_bit = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_first[g]) begin
        group_index = group_index | GROUP_BITS'(g);
        chosen_bit = chosen_bit | bit_index[g];
      end
      for (int b = 0; b < GROUP; b++) begin
        onehot[g*GROUP + b] = group_first[g] && bit_first[g][b];
      end
    end
  end

  assign found = group_any != '0;
  assign index = INDEX_BITS'({group_index, chosen_bit});

endmodule
