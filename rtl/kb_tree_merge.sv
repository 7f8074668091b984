module kb_tree_merge (
  input  logic [191:0] bounds,
  input  logic [191:0] box,
  output logic [191:0] merged
);

  logic [5:0][31:0] bounds_key;
  logic [5:0][31:0] box_key;

  // fp32 patterns ordered as unsigned keys, so -0 sorts below +0
  always_comb begin
    for (int plane = 0; plane < 6; plane++) begin
      bounds_key[plane] = bounds[32*plane+31] ? ~bounds[32*plane +: 32] : {1'b1, bounds[32*plane +: 31]};
      box_key[plane] = box[32*plane+31] ? ~box[32*plane +: 32] : {1'b1, box[32*plane +: 31]};
    end
  end

  // minima in planes 0..2, maxima in planes 3..5
  always_comb begin
    for (int plane = 0; plane < 3; plane++) begin
      merged[32*plane +: 32] = (box_key[plane] < bounds_key[plane]) ? box[32*plane +: 32] : bounds[32*plane +: 32];
    end
    for (int plane = 3; plane < 6; plane++) begin
      merged[32*plane +: 32] = (box_key[plane] > bounds_key[plane]) ? box[32*plane +: 32] : bounds[32*plane +: 32];
    end
  end

endmodule
