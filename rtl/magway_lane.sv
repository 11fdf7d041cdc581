// ============================================================================
// magway_lane.sv    SAO, CDEF and ALF filter lane
// ============================================================================

// The lane has no stall and no valid bits. A row in the window register in
// cycle W gives its result on out_sample in cycle W+7, in every format, and
// out_sample holds no meaning in other cycles. in_valid and rst are not used.

module magway_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [783:0] in_window,
  input  logic         in_chroma,
  input  logic [1:0]   in_format,
  input  logic [3:0]   in_bit_depth,
  input  logic [63:0]  in_params,
  input  logic [130:0] in_slot,
  output logic [11:0]  out_sample
);

  // Index of each CDEF pair among the six lines, -1 for an ALF-only pair
  localparam int CDEF_PAIR [6]   = '{1, 3, 4, 5, 7, 8};
  localparam int CDEF_INDEX [12] = '{-1, 0, -1, 1, 2, 3, -1, 4, 5, -1, -1, -1};

  // Line whose second tap each ALF-only pair carries in CDEF, -1 for a CDEF
  // pair, which carries the first
  localparam int PARTNER_INDEX [12] = '{0, -1, 1, -1, -1, -1, 2, -1, -1, 3, 4, 5};

  // ==========================================================================
  // Stage 1: tap selection and coefficients
  // ==========================================================================

  // Format and centre
  logic [15:0] center;
  logic        sao;
  logic        cdef;
  logic        alf;
  logic        alf_on;
  logic        cdef_on;
  logic        near_boundary;
  logic [1:0]  rounding;

  assign center        = in_window[16 * 24 +: 16];
  assign sao           = in_format == 2'd0;
  assign cdef          = in_format == 2'd1;
  assign alf           = in_format == 2'd2;
  assign alf_on        = alf && in_params[39] && !center[12];
  assign cdef_on       = cdef && !center[12];
  assign near_boundary = in_window[16 * 24 + 14] || in_window[16 * 31 + 14];

  always_comb begin
    rounding = 2'd0;
    if (alf && near_boundary)
      rounding = 2'd1;
    if (cdef)
      rounding = 2'd2;
  end

  // Taps
  logic [311:0] taps;

  magway_tap_select u_tap_select (
    .window     (in_window),
    .cdef       (cdef),
    .sao        (sao),
    .direction  (in_slot[122:120]),
    .edge_class (in_params[3:2]),
    .taps       (taps)
  );

  // Coefficients and CDEF strengths
  logic [95:0] coefficients;
  logic [23:0] clips;
  logic [5:0]  cdef_primary;
  logic [7:0]  primary_strength;
  logic [6:0]  secondary_strength;
  logic [3:0]  primary_shift;
  logic [3:0]  secondary_shift;

  magway_tap_weights u_tap_weights (
    .alf_luma           (alf_on && !in_chroma),
    .alf_chroma         (alf_on && in_chroma),
    .cdef               (cdef_on),
    .chroma             (in_chroma),
    .bit_depth          (in_bit_depth),
    .params             (in_params),
    .slot               (in_slot),
    .coefficients       (coefficients),
    .clips              (clips),
    .cdef_primary       (cdef_primary),
    .primary_strength   (primary_strength),
    .secondary_strength (secondary_strength),
    .primary_shift      (primary_shift),
    .secondary_shift    (secondary_shift)
  );

  logic [311:0] stage1_taps;
  logic [12:0]  stage1_center;
  logic [95:0]  stage1_coefficients;
  logic [23:0]  stage1_clips;
  logic [5:0]   stage1_cdef_primary;
  logic [7:0]   stage1_primary_strength;
  logic [6:0]   stage1_secondary_strength;
  logic [3:0]   stage1_primary_shift;
  logic [3:0]   stage1_secondary_shift;
  logic [38:0]  stage1_sao_params;
  logic         stage1_sao;
  logic [1:0]   stage1_rounding;
  logic [3:0]   stage1_bit_depth;

  always_ff @(posedge clk) begin
    stage1_taps               <= taps;
    stage1_center             <= center[12:0];
    stage1_coefficients       <= coefficients;
    stage1_clips              <= clips;
    stage1_cdef_primary       <= cdef_primary;
    stage1_primary_strength   <= primary_strength;
    stage1_secondary_strength <= secondary_strength;
    stage1_primary_shift      <= primary_shift;
    stage1_secondary_shift    <= secondary_shift;
    stage1_sao_params         <= in_params[38:0];
    stage1_sao                <= sao;
    stage1_rounding           <= rounding;
    stage1_bit_depth          <= in_bit_depth;
  end

  // ==========================================================================
  // Stages 2 and 3: clip or constraint, pair sums, SAO offset, CDEF range
  // ==========================================================================

  logic        stage1_cdef;
  logic [12:0] depth_floor;

  assign stage1_cdef = stage1_rounding == 2'd2;
  assign depth_floor = 13'h1FFF << stage1_bit_depth;

  // CDEF strengths and format, used in stage 3
  logic [7:0] stage2_primary_strength;
  logic [6:0] stage2_secondary_strength;
  logic [5:0] stage2_cdef_primary;
  logic [1:0] stage2_rounding;
  logic       stage2_cdef;

  assign stage2_cdef = stage2_rounding == 2'd2;

  always_ff @(posedge clk) begin
    stage2_primary_strength   <= stage1_primary_strength;
    stage2_secondary_strength <= stage1_secondary_strength;
    stage2_cdef_primary       <= stage1_cdef_primary;
  end

  // Tap pairs
  logic [167:0] pairs;
  logic [311:0] differences;
  logic [107:0] constrained_first;
  logic [107:0] constrained_second;

  for (genvar i = 0; i < 12; i++) begin : g_pair
    localparam int J = CDEF_INDEX[i];

    logic [3:0] shift;
    logic [7:0] strength;
    logic [8:0] line_value;

    if (J >= 0) begin : g_cdef
      assign shift      = stage1_cdef_primary[J] ? stage1_primary_shift : stage1_secondary_shift;
      assign strength   = stage2_cdef_primary[J] ? stage2_primary_strength : 8'(stage2_secondary_strength);
      assign line_value = constrained_first[9 * i +: 9];
    end else begin : g_alf
      assign shift      = 4'd0;
      assign strength   = 8'd0;
      assign line_value = constrained_second[9 * CDEF_PAIR[PARTNER_INDEX[i]] +: 9];
    end

    magway_tap_clip #(
      .CDEF_PAIR (J >= 0)
    ) u_tap_clip (
      .clk                 (clk),
      .tap_a               (stage1_taps[13 * (2 * i) +: 13]),
      .tap_b               (stage1_taps[13 * (2 * i + 1) +: 13]),
      .center              (stage1_center[11:0]),
      .clip                (stage1_clips[2 * i +: 2]),
      .depth_floor         (depth_floor),
      .cdef                (stage1_cdef),
      .shift               (shift),
      .stage2_cdef         (stage2_cdef),
      .strength            (strength),
      .line_value          (line_value),
      .constrained_a       (constrained_first[9 * i +: 9]),
      .constrained_b       (constrained_second[9 * i +: 9]),
      .stage2_difference_a (differences[26 * i +: 13]),
      .stage2_difference_b (differences[26 * i + 13 +: 13]),
      .pair                (pairs[14 * i +: 14])
    );
  end

  // SAO offset from the neighbours of pair 7. It joins the sum in the MAC,
  // whose final clip also serves SAO.
  logic [7:0] sao_offset;
  logic       sao_apply;

  magway_sao_select u_sao_select (
    .center     ({3'b000, stage1_center}),
    .neighbor_a ({2'b00, stage1_taps[13 * 14 + 12], 1'b0, stage1_taps[13 * 14 +: 12]}),
    .neighbor_b ({2'b00, stage1_taps[13 * 15 + 12], 1'b0, stage1_taps[13 * 15 +: 12]}),
    .params     (stage1_sao_params),
    .bit_depth  (stage1_bit_depth),
    .offset     (sao_offset),
    .apply      (sao_apply)
  );

  logic [95:0] stage2_coefficients;
  logic [11:0] stage2_base;
  logic [7:0]  stage2_offset;
  logic [3:0]  stage2_bit_depth;

  always_ff @(posedge clk) begin
    stage2_coefficients <= stage1_coefficients;
    stage2_base         <= stage1_center[11:0];
    stage2_offset       <= stage1_sao && sao_apply ? sao_offset : 8'd0;
    stage2_rounding     <= stage1_rounding;
    stage2_bit_depth    <= stage1_bit_depth;
  end

  // CDEF range over the twelve CDEF tap differences
  logic [155:0] cdef_differences;
  logic [8:0]   low;
  logic [8:0]   high;

  for (genvar j = 0; j < 6; j++) begin : g_cdef_tap
    assign cdef_differences[26 * j +: 26] = differences[26 * CDEF_PAIR[j] +: 26];
  end

  magway_cdef_range u_cdef_range (
    .clk         (clk),
    .differences (cdef_differences),
    .low         (low),
    .high        (high)
  );

  logic [11:0] stage3_base;
  logic [7:0]  stage3_offset;
  logic [1:0]  stage3_rounding;
  logic [3:0]  stage3_bit_depth;

  always_ff @(posedge clk) begin
    stage3_base      <= stage2_base;
    stage3_offset    <= stage2_offset;
    stage3_rounding  <= stage2_rounding;
    stage3_bit_depth <= stage2_bit_depth;
  end

  // ==========================================================================
  // Stages 4 and 5: multiplies and sum
  // ==========================================================================

  logic [25:0] sum;

  magway_mac u_mac (
    .clk          (clk),
    .coefficients (stage2_coefficients),
    .pairs        (pairs),
    .rounding     (stage3_rounding),
    .base         (stage3_base),
    .offset       (stage3_offset),
    .sum          (sum)
  );

  logic [11:0] stage4_base;
  logic [1:0]  stage4_rounding;
  logic [3:0]  stage4_bit_depth;
  logic [11:0] stage5_base;
  logic [1:0]  stage5_rounding;
  logic [3:0]  stage5_bit_depth;

  always_ff @(posedge clk) begin
    stage4_base      <= stage3_base;
    stage4_rounding  <= stage3_rounding;
    stage4_bit_depth <= stage3_bit_depth;
    stage5_base      <= stage4_base;
    stage5_rounding  <= stage4_rounding;
    stage5_bit_depth <= stage4_bit_depth;
  end

  // ==========================================================================
  // Stages 6 and 7: rounding, clip, CDEF clamp and centre add
  // ==========================================================================

  magway_round u_round (
    .clk         (clk),
    .sum         (sum),
    .rounding    (stage5_rounding),
    .base        (stage5_base),
    .range_low   (low),
    .range_high  (high),
    .bit_depth   (stage5_bit_depth),
    .result      (out_sample)
  );

endmodule
