module kb_encode
  import kb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  input  logic                           enc_valid,
  input  logic [255:0]                   enc_data,
  input  logic [1:0]                     enc_mask,
  input  logic [31:0]                    enc_index,

  input  logic [31:0]                    desc_min_x,
  input  logic [31:0]                    desc_min_y,
  input  logic [31:0]                    desc_min_z,
  input  logic [7:0]                     desc_scale_x,
  input  logic [7:0]                     desc_scale_y,
  input  logic [7:0]                     desc_scale_z,
  input  logic [ADDR_BITS-1:0]           desc_key_base,
  input  logic [2:0]                     desc_p,

  output logic [1:0]                     enc_req_valid,
  output logic [1:0][REQ_BITS-1:0]       enc_req,
  output logic [1:0]                     ev_valid,
  output logic [1:0][7:0]                ev_bin
);

  localparam int SLOTS = 2;
  localparam int AXES = 3;

  logic [SLOTS-1:0][AXES-1:0][31:0] centroid;
  logic [AXES-1:0][31:0]            minimum;
  logic [AXES-1:0][7:0]             scale;

  // scene minimum, unpacked ahead of the sectors
  logic [AXES-1:0]                   minimum_sign;
  logic [AXES-1:0][7:0]              minimum_exponent;
  logic [AXES-1:0][23:0]             minimum_significand;
  logic [AXES-1:0][4:0]              minimum_trailing;
  logic [AXES-1:0]                   minimum_nan;
  logic [AXES-1:0]                   minimum_infinite;
  logic [AXES-1:0]                   unpack_sign;
  logic [AXES-1:0][7:0]              unpack_exponent;
  logic [AXES-1:0][23:0]             unpack_significand;
  logic [AXES-1:0][4:0]              unpack_trailing;
  logic [AXES-1:0]                   unpack_nan;
  logic [AXES-1:0]                   unpack_infinite;

  // centroids unpacked
  logic [SLOTS-1:0][AXES-1:0]        centroid_sign;
  logic [SLOTS-1:0][AXES-1:0][7:0]   centroid_exponent;
  logic [SLOTS-1:0][AXES-1:0][23:0]  centroid_significand;
  logic [SLOTS-1:0][AXES-1:0][4:0]   centroid_trailing;
  logic [SLOTS-1:0][AXES-1:0]        centroid_nan;
  logic [SLOTS-1:0][AXES-1:0]        centroid_infinite;

  // align results, stage 1
  logic [SLOTS-1:0][AXES-1:0]        align_nan;
  logic [SLOTS-1:0][AXES-1:0]        align_infinite;
  logic [SLOTS-1:0][AXES-1:0]        align_sign;
  logic [SLOTS-1:0][AXES-1:0]        align_subtract;
  logic [SLOTS-1:0][AXES-1:0][7:0]   align_exponent;
  logic [SLOTS-1:0][AXES-1:0][23:0]  align_large;
  logic [SLOTS-1:0][AXES-1:0][26:0]  align_small;

  logic [SLOTS-1:0]                  stage1_valid;
  logic [31:0]                       stage1_index;
  logic [SLOTS-1:0][AXES-1:0]        stage1_nan;
  logic [SLOTS-1:0][AXES-1:0]        stage1_infinite;
  logic [SLOTS-1:0][AXES-1:0]        stage1_sign;
  logic [SLOTS-1:0][AXES-1:0]        stage1_subtract;
  logic [SLOTS-1:0][AXES-1:0][7:0]   stage1_exponent;
  logic [SLOTS-1:0][AXES-1:0][23:0]  stage1_large;
  logic [SLOTS-1:0][AXES-1:0][26:0]  stage1_small;

  // sums and rounding decisions, stage 2
  logic [SLOTS-1:0][AXES-1:0]        sum_zero;
  logic [SLOTS-1:0][AXES-1:0]        sum_sign;
  logic [SLOTS-1:0][AXES-1:0][9:0]   sum_exponent;
  logic [SLOTS-1:0][AXES-1:0][9:0]   sum_mantissa;
  logic [SLOTS-1:0][AXES-1:0]        sum_increment;

  logic [SLOTS-1:0]                  stage2_valid;
  logic [SLOTS-1:0][31:0]            stage2_index;
  logic [SLOTS-1:0][AXES-1:0]        stage2_nan;
  logic [SLOTS-1:0][AXES-1:0]        stage2_infinite;
  logic [SLOTS-1:0][AXES-1:0]        stage2_zero;
  logic [SLOTS-1:0][AXES-1:0]        stage2_sign;
  logic [SLOTS-1:0][AXES-1:0][9:0]   stage2_exponent;
  logic [SLOTS-1:0][AXES-1:0][9:0]   stage2_mantissa;
  logic [SLOTS-1:0][AXES-1:0]        stage2_increment;

  // rounded differences
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLOTS-1:0][AXES-1:0][31:0]  difference;
  /* verilator lint_on UNUSEDSIGNAL */

  // quantized coordinates and outputs, stage 3
  logic [SLOTS-1:0][AXES-1:0][9:0]   coordinate;
  logic [SLOTS-1:0][29:0]            code;

  logic [SLOTS-1:0]                  stage3_valid;
  logic [SLOTS-1:0][ADDR_BITS-1:0]   stage3_address;
  logic [SLOTS-1:0][29:0]            stage3_code;
  logic [SLOTS-1:0][31:0]            stage3_index;

  // sector words 0..2 and 4..6
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int axis = 0; axis < AXES; axis++) begin
        centroid[slot][axis] = enc_data[128*slot+32*axis +: 32];
      end
    end
  end

  assign minimum[0] = desc_min_x;
  assign minimum[1] = desc_min_y;
  assign minimum[2] = desc_min_z;
  assign scale[0] = desc_scale_x;
  assign scale[1] = desc_scale_y;
  assign scale[2] = desc_scale_z;

  // the descriptor holds still through a pass, so the minimum is unpacked into registers
  // whenever no sector is in the ingress register, which is always so at the pass start
  for (genvar axis = 0; axis < AXES; axis++) begin : g_minimum
    kb_fp32_sub_unpack u_unpack (
      .value       (minimum[axis]),
      .sign        (unpack_sign[axis]),
      .exponent    (unpack_exponent[axis]),
      .significand (unpack_significand[axis]),
      .trailing    (unpack_trailing[axis]),
      .nan         (unpack_nan[axis]),
      .infinite    (unpack_infinite[axis])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        minimum_sign[axis] <= 1'b0;
        minimum_exponent[axis] <= 8'd0;
        minimum_significand[axis] <= 24'd0;
        minimum_trailing[axis] <= 5'd0;
        minimum_nan[axis] <= 1'b0;
        minimum_infinite[axis] <= 1'b0;
      end else if (!enc_valid) begin
        minimum_sign[axis] <= unpack_sign[axis];
        minimum_exponent[axis] <= unpack_exponent[axis];
        minimum_significand[axis] <= unpack_significand[axis];
        minimum_trailing[axis] <= unpack_trailing[axis];
        minimum_nan[axis] <= unpack_nan[axis];
        minimum_infinite[axis] <= unpack_infinite[axis];
      end
    end
  end

  // unpack and align
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_align_slot
    for (genvar axis = 0; axis < AXES; axis++) begin : g_align_axis
      kb_fp32_sub_unpack u_unpack (
        .value       (centroid[slot][axis]),
        .sign        (centroid_sign[slot][axis]),
        .exponent    (centroid_exponent[slot][axis]),
        .significand (centroid_significand[slot][axis]),
        .trailing    (centroid_trailing[slot][axis]),
        .nan         (centroid_nan[slot][axis]),
        .infinite    (centroid_infinite[slot][axis])
      );

      kb_fp32_sub_align u_align (
        .a_sign         (centroid_sign[slot][axis]),
        .a_exponent     (centroid_exponent[slot][axis]),
        .a_significand  (centroid_significand[slot][axis]),
        .a_trailing     (centroid_trailing[slot][axis]),
        .a_nan          (centroid_nan[slot][axis]),
        .a_infinite     (centroid_infinite[slot][axis]),
        .b_sign         (minimum_sign[axis]),
        .b_exponent     (minimum_exponent[axis]),
        .b_significand  (minimum_significand[axis]),
        .b_trailing     (minimum_trailing[axis]),
        .b_nan          (minimum_nan[axis]),
        .b_infinite     (minimum_infinite[axis]),
        .nan            (align_nan[slot][axis]),
        .infinite       (align_infinite[slot][axis]),
        .sign           (align_sign[slot][axis]),
        .subtract       (align_subtract[slot][axis]),
        .exponent       (align_exponent[slot][axis]),
        .large_mantissa (align_large[slot][axis]),
        .small_mantissa (align_small[slot][axis])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= '0;
    end else begin
      stage1_valid <= enc_mask & {SLOTS{enc_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_index <= '0;
    end else if (enc_valid) begin
      stage1_index <= enc_index;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_stage1
    always_ff @(posedge clk) begin
      if (rst) begin
        stage1_nan[slot] <= '0;
        stage1_infinite[slot] <= '0;
        stage1_sign[slot] <= '0;
        stage1_subtract[slot] <= '0;
        stage1_exponent[slot] <= '0;
        stage1_large[slot] <= '0;
        stage1_small[slot] <= '0;
      end else if (enc_valid && enc_mask[slot]) begin
        stage1_nan[slot] <= align_nan[slot];
        stage1_infinite[slot] <= align_infinite[slot];
        stage1_sign[slot] <= align_sign[slot];
        stage1_subtract[slot] <= align_subtract[slot];
        stage1_exponent[slot] <= align_exponent[slot];
        stage1_large[slot] <= align_large[slot];
        stage1_small[slot] <= align_small[slot];
      end
    end
  end

  // add, normalize and decide the rounding
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_add_slot
    for (genvar axis = 0; axis < AXES; axis++) begin : g_add_axis
      kb_fp32_sub_add #(
        .KEEP_BITS (10)
      ) u_add (
        .mode            (2'd0),
        .infinite        (stage1_infinite[slot][axis]),
        .sign            (stage1_sign[slot][axis]),
        .subtract        (stage1_subtract[slot][axis]),
        .exponent        (stage1_exponent[slot][axis]),
        .large_mantissa  (stage1_large[slot][axis]),
        .small_mantissa  (stage1_small[slot][axis]),
        .zero            (sum_zero[slot][axis]),
        .result_sign     (sum_sign[slot][axis]),
        .result_exponent (sum_exponent[slot][axis]),
        .result_mantissa (sum_mantissa[slot][axis]),
        .increment       (sum_increment[slot][axis])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= '0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_stage2
    always_ff @(posedge clk) begin
      if (rst) begin
        stage2_index[slot] <= '0;
      end else if (stage1_valid[slot]) begin
        stage2_index[slot] <= stage1_index + 32'(slot);
      end
    end

    // a 10-bit coordinate needs only the top ten mantissa bits, with the rounding carry into them
    for (genvar axis = 0; axis < AXES; axis++) begin : g_axis
      always_ff @(posedge clk) begin
        if (rst) begin
          stage2_nan[slot][axis] <= 1'b0;
          stage2_infinite[slot][axis] <= 1'b0;
          stage2_zero[slot][axis] <= 1'b0;
          stage2_sign[slot][axis] <= 1'b0;
          stage2_exponent[slot][axis] <= 10'd0;
          stage2_mantissa[slot][axis] <= 10'd0;
          stage2_increment[slot][axis] <= 1'b0;
        end else if (stage1_valid[slot]) begin
          stage2_nan[slot][axis] <= stage1_nan[slot][axis];
          stage2_infinite[slot][axis] <= stage1_infinite[slot][axis];
          stage2_zero[slot][axis] <= sum_zero[slot][axis];
          stage2_sign[slot][axis] <= sum_sign[slot][axis];
          stage2_exponent[slot][axis] <= sum_exponent[slot][axis];
          stage2_mantissa[slot][axis] <= sum_mantissa[slot][axis];
          stage2_increment[slot][axis] <= sum_increment[slot][axis];
        end
      end

      // ones below the kept bits pass the rounding carry up, and the low result bits are unused
      kb_fp32_sub_round u_round (
        .mode       (2'd0),
        .nan        (stage2_nan[slot][axis]),
        .infinite   (stage2_infinite[slot][axis]),
        .zero       (stage2_zero[slot][axis]),
        .sign       (stage2_sign[slot][axis]),
        .exponent   (stage2_exponent[slot][axis]),
        .mantissa   ({stage2_mantissa[slot][axis], 14'h3FFF}),
        .increment  (stage2_increment[slot][axis]),
        .difference (difference[slot][axis])
      );
    end
  end

  // scale, truncate, clamp
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_quantize_slot
    for (genvar axis = 0; axis < AXES; axis++) begin : g_quantize_axis
      kb_encode_axis u_axis (
        .difference (difference[slot][axis][31:14]),
        .scale      (scale[axis]),
        .coordinate (coordinate[slot][axis])
      );
    end
  end

  // morton interleave, x highest
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        code[slot][3*bit_index+2] = coordinate[slot][0][bit_index];
        code[slot][3*bit_index+1] = coordinate[slot][1][bit_index];
        code[slot][3*bit_index] = coordinate[slot][2][bit_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= '0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_stage3
    always_ff @(posedge clk) begin
      if (rst) begin
        stage3_address[slot] <= '0;
        stage3_code[slot] <= '0;
        stage3_index[slot] <= '0;
      end else if (stage2_valid[slot]) begin
        stage3_address[slot] <= desc_key_base + {9'd0, stage2_index[slot], 3'b000};
        stage3_code[slot] <= code[slot];
        stage3_index[slot] <= stage2_index[slot];
      end
    end
  end

  // requests and histogram events
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      enc_req[slot] = {OP_STORE64, stage3_address[slot], 2'b00, stage3_code[slot], stage3_index[slot]};
      ev_bin[slot] = 8'({desc_p, stage3_code[slot][RADIX_BITS-1:0]});
    end
  end

  assign enc_req_valid = stage3_valid;
  assign ev_valid = stage3_valid;

endmodule
