// ============================================================================
// magway_sao_ahead_miter.sv    SAO ahead against its mutant
// ============================================================================

module magway_sao_ahead_miter #(
  parameter bit QUALIFIED = 1'b1
) (
  input  logic         reset_request,
  input  logic         test_mode,
  input  logic [1:0]   cfg_format,
  input  logic         cfg_sao_ahead,
  input  logic [3:0]   cfg_bit_depth,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_second,
  input  logic         beat_chroma,
  input  logic [11:0]  beat_x,
  input  logic         beat_start,
  input  logic         beat_segment,
  input  logic         beat_last,
  input  logic         beat_end,
  input  logic         beat_prime,
  input  logic         beat_band_last,
  input  logic [155:0] beat_record,
  input  logic         arrive_ready
);

  localparam int TAG = 18;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  // Both copies start from the same arbitrary state, which is held through
  // the first clock edge because the solver's model of that edge is free.
  // Reset is asserted in the first cycle and may return in any later one.
  logic       clk;
  logic [1:0] power_up;
  logic       started = 1'b0;
  logic       rst;

  magway_formal_clock u_clock (
    .clk      (clk),
    .power_up (power_up)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst = ~started | reset_request;

  // ==========================================================================
  // Original and mutant
  // ==========================================================================

  logic         original_beat_ready;
  logic         original_arrive_valid;
  logic [127:0] original_arrive_data;
  logic [36:0]  original_column;
  logic [19:0]  original_fill;
  logic         original_fill_held;
  logic         original_fill_taken;
  logic         mutant_beat_ready;
  logic         mutant_arrive_valid;
  logic [127:0] mutant_arrive_data;
  logic [36:0]  mutant_column;
  logic [19:0]  mutant_fill;
  logic         mutant_fill_held;
  logic         mutant_fill_taken;

  // Column description in the order of the port list
  logic         original_chroma;
  logic [11:0]  original_x;
  logic         original_send;
  logic         original_discard;
  logic         original_band_done;

  magway_sao_ahead u_original (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .cfg_format       (cfg_format),
    .cfg_sao_ahead    (cfg_sao_ahead),
    .cfg_bit_depth    (cfg_bit_depth),
    .beat_valid       (beat_valid),
    .beat_ready       (original_beat_ready),
    .beat_data        (beat_data),
    .beat_second      (beat_second),
    .beat_chroma      (beat_chroma),
    .beat_x           (beat_x),
    .beat_start       (beat_start),
    .beat_segment     (beat_segment),
    .beat_last        (beat_last),
    .beat_end         (beat_end),
    .beat_prime       (beat_prime),
    .beat_band_last   (beat_band_last),
    .beat_record      (beat_record),
    .arrive_valid     (original_arrive_valid),
    .arrive_ready     (arrive_ready),
    .arrive_data      (original_arrive_data),
    .arrive_chroma    (original_column[36]),
    .arrive_x         (original_column[35:24]),
    .arrive_segment   (original_column[23]),
    .arrive_last      (original_column[22]),
    .arrive_band_last (original_column[21]),
    .arrive_first     (original_column[20]),
    .arrive_send      (original_column[19]),
    .arrive_discard   (original_column[18]),
    .arrive_word_last (original_column[17]),
    .arrive_band_done (original_column[16]),
    .arrive_word      (original_column[15:8]),
    .arrive_next_word (original_column[7:0]),
    .fill_held        (original_fill_held),
    .fill_taken       (original_fill_taken),
    .fill_chroma      (original_fill[19]),
    .fill_discard     (original_fill[18]),
    .fill_word_last   (original_fill[17]),
    .fill_band_done   (original_fill[16]),
    .fill_word        (original_fill[15:8]),
    .fill_next_word   (original_fill[7:0])
  );

  magway_sao_ahead_mutant u_mutant (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .cfg_format       (cfg_format),
    .cfg_sao_ahead    (cfg_sao_ahead),
    .cfg_bit_depth    (cfg_bit_depth),
    .beat_valid       (beat_valid),
    .beat_ready       (mutant_beat_ready),
    .beat_data        (beat_data),
    .beat_second      (beat_second),
    .beat_chroma      (beat_chroma),
    .beat_x           (beat_x),
    .beat_start       (beat_start),
    .beat_segment     (beat_segment),
    .beat_last        (beat_last),
    .beat_end         (beat_end),
    .beat_prime       (beat_prime),
    .beat_band_last   (beat_band_last),
    .beat_record      (beat_record),
    .arrive_valid     (mutant_arrive_valid),
    .arrive_ready     (arrive_ready),
    .arrive_data      (mutant_arrive_data),
    .arrive_chroma    (mutant_column[36]),
    .arrive_x         (mutant_column[35:24]),
    .arrive_segment   (mutant_column[23]),
    .arrive_last      (mutant_column[22]),
    .arrive_band_last (mutant_column[21]),
    .arrive_first     (mutant_column[20]),
    .arrive_send      (mutant_column[19]),
    .arrive_discard   (mutant_column[18]),
    .arrive_word_last (mutant_column[17]),
    .arrive_band_done (mutant_column[16]),
    .arrive_word      (mutant_column[15:8]),
    .arrive_next_word (mutant_column[7:0]),
    .fill_held        (mutant_fill_held),
    .fill_taken       (mutant_fill_taken),
    .fill_chroma      (mutant_fill[19]),
    .fill_discard     (mutant_fill[18]),
    .fill_word_last   (mutant_fill[17]),
    .fill_band_done   (mutant_fill[16]),
    .fill_word        (mutant_fill[15:8]),
    .fill_next_word   (mutant_fill[7:0])
  );

  assign original_chroma    = original_column[36];
  assign original_x         = original_column[35:24];
  assign original_send      = original_column[19];
  assign original_discard   = original_column[18];
  assign original_band_done = original_column[16];

  // ==========================================================================
  // Configuration
  // ==========================================================================

  // The configuration changes only between pictures, and here not at all
  // after the first reset cycle. Scan shift is left out.
  logic [1:0] held_format;
  logic       held_sao_ahead;
  logic [3:0] held_bit_depth;

  always_ff @(posedge clk) begin
    held_format    <= cfg_format;
    held_sao_ahead <= cfg_sao_ahead;
    held_bit_depth <= cfg_bit_depth;
  end

  always_comb begin
    assume (!test_mode);
    if (started) begin
      assume (cfg_format == held_format);
      assume (cfg_sao_ahead == held_sao_ahead);
      assume (cfg_bit_depth == held_bit_depth);
    end
  end

  // ==========================================================================
  // Beat stream
  // ==========================================================================

  // The west port sequencing is reproduced as two assumptions. With SAO
  // ahead, the beats of a column alternate first and second from reset. A
  // landed column whose component differs from that of the column loaded
  // before it is the first dealt column of its band, and the column before
  // it is either the last of the other band or was loaded in reset.
  logic sao_mode;
  logic expected_second;
  logic window_load;
  logic loaded_chroma;
  logic loaded_end;
  logic loaded_in_reset;
  logic previous_in_reset;
  logic beat_first_dealt;

  assign sao_mode         = (cfg_format == 2'd2) & cfg_sao_ahead;
  assign window_load      = (sao_mode & beat_valid & original_beat_ready & ~beat_second) | rst;
  assign beat_first_dealt = beat_x == (beat_chroma ? 12'hffd : 12'hffc);

  always_ff @(posedge clk) begin
    if (rst)
      expected_second <= 1'b0;
    else if (beat_valid && original_beat_ready)
      expected_second <= sao_mode & ~expected_second;
  end

  always_ff @(posedge clk) begin
    if (window_load) begin
      loaded_chroma     <= beat_chroma;
      loaded_end        <= beat_end;
      loaded_in_reset   <= rst;
      previous_in_reset <= loaded_in_reset;
    end
  end

  always_comb begin
    if (started) begin
      assume (beat_second == expected_second);
      if (window_load && !rst && beat_chroma != loaded_chroma)
        assume (beat_first_dealt && (loaded_end || loaded_in_reset));
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // arrive_data is compared while arrive_valid is high, except for the first
  // and last dealt columns of a band. The line buffer discards such a chroma
  // column and does not send such a luma column.
  logic band_edge;

  assign band_edge = original_chroma ? original_discard : ((original_x == 12'hffc) || original_band_done);

  always_comb begin
    if (started) begin
      assert (mutant_beat_ready == original_beat_ready);
      assert (mutant_arrive_valid == original_arrive_valid);
      assert (mutant_column == original_column);
      assert (mutant_fill_held == original_fill_held);
      assert (mutant_fill_taken == original_fill_taken);
      assert (mutant_fill == original_fill);
      if (original_arrive_valid && (!band_edge || !QUALIFIED))
        assert (mutant_arrive_data == original_arrive_data);
    end
  end

  // ==========================================================================
  // Induction invariants
  // ==========================================================================

  function automatic logic tag_edge(input logic [TAG-1:0] tag);
    return (tag[16:5] == (tag[TAG-1] ? 12'hffd : 12'hffc)) | tag[2];
  endfunction

  logic [TAG-1:0] current_tag;
  logic [TAG-1:0] next_tag;
  logic [TAG-1:0] stage_tag;
  logic           select_differs;
  logic           stage_differs;

  assign current_tag    = u_original.current_tag;
  assign next_tag       = u_original.next_tag;
  assign stage_tag      = u_original.stage_tag;
  assign select_differs = (u_mutant.record_select != u_original.record_select) ||
                          (u_mutant.neighbor_select != u_original.neighbor_select);
  assign stage_differs  = (u_mutant.stage_offset != u_original.stage_offset) ||
                          (u_mutant.stage_apply != u_original.stage_apply);

  // Power-up state
  always_comb begin
    if (power_up[1]) begin
      assume (u_mutant.next_valid == u_original.next_valid);
      assume (u_mutant.current_valid == u_original.current_valid);
      assume (u_mutant.pending == u_original.pending);
      assume (u_mutant.pending_half == u_original.pending_half);
      assume (u_mutant.stage_valid == u_original.stage_valid);
      assume (u_mutant.low_filled == u_original.low_filled);
      assume (u_mutant.column_filled == u_original.column_filled);
      assume (u_mutant.previous0 == u_original.previous0);
      assume (u_mutant.current0 == u_original.current0);
      assume (u_mutant.next0 == u_original.next0);
      assume (u_mutant.hold == u_original.hold);
      assume (u_mutant.previous1 == u_original.previous1);
      assume (u_mutant.current1 == u_original.current1);
      assume (u_mutant.next1 == u_original.next1);
      assume (u_mutant.next_tag == next_tag);
      assume (u_mutant.current_tag == current_tag);
      assume (u_mutant.next_start == u_original.next_start);
      assume (u_mutant.record == u_original.record);
      assume (u_mutant.record_select == u_original.record_select);
      assume (u_mutant.neighbor_select == u_original.neighbor_select);
      assume (u_mutant.center_select == u_original.center_select);
      assume (u_mutant.stage_center == u_original.stage_center);
      assume (u_mutant.stage_offset == u_original.stage_offset);
      assume (u_mutant.stage_apply == u_original.stage_apply);
      assume (u_mutant.stage_tag == stage_tag);
      assume (u_mutant.stage_half == u_original.stage_half);
      assume (u_mutant.low_words == u_original.low_words);
      assume (u_mutant.high_words == u_original.high_words);
      assume (u_mutant.column == u_original.column);
    end
  end

  // Copies that never differ
  always_comb begin
    assert (started || power_up[1]);
    if (started) begin
      assert (u_mutant.next_valid == u_original.next_valid);
      assert (u_mutant.current_valid == u_original.current_valid);
      assert (u_mutant.pending == u_original.pending);
      assert (u_mutant.pending_half == u_original.pending_half);
      assert (u_mutant.stage_valid == u_original.stage_valid);
      assert (u_mutant.low_filled == u_original.low_filled);
      assert (u_mutant.column_filled == u_original.column_filled);
      assert (u_mutant.previous0 == u_original.previous0);
      assert (u_mutant.current0 == u_original.current0);
      assert (u_mutant.next0 == u_original.next0);
      assert (u_mutant.hold == u_original.hold);
      assert (u_mutant.previous1 == u_original.previous1);
      assert (u_mutant.current1 == u_original.current1);
      assert (u_mutant.next1 == u_original.next1);
      assert (u_mutant.next_tag == next_tag);
      assert (u_mutant.current_tag == current_tag);
      assert (u_mutant.next_start == u_original.next_start);
      assert (u_mutant.record == u_original.record);
      assert (u_mutant.center_select == u_original.center_select);
      assert (u_mutant.stage_center == u_original.stage_center);
      assert (u_mutant.stage_tag == stage_tag);
      assert (u_mutant.stage_half == u_original.stage_half);
      assert (u_mutant.column == u_original.column);
    end
  end

  // Stream history held in the windows
  always_comb begin
    if (started) begin
      assert (loaded_chroma == next_tag[TAG-1]);
      assert (loaded_end == next_tag[2]);
      assert (!u_original.next_valid || !loaded_in_reset);
      assert (!u_original.current_valid || (!loaded_in_reset && !previous_in_reset));
      if (current_tag[TAG-1] != next_tag[TAG-1] && !loaded_in_reset)
        assert ((next_tag[16:5] == (next_tag[TAG-1] ? 12'hffd : 12'hffc)) &&
                (current_tag[2] || previous_in_reset));
    end
  end

  // Halves of one column meet in the arriving register
  always_comb begin
    if (started) begin
      assert (sao_mode || !(u_original.next_valid || u_original.stage_valid || u_original.low_filled));
      assert (!expected_second || !u_original.pending_half);
      assert (!u_original.current_valid || u_original.next_valid);
      assert (!u_original.pending || u_original.current_valid);
      if (expected_second && u_original.current_valid)
        assert ((u_original.pending && !u_original.pending_half) ||
                (u_original.stage_valid && !u_original.stage_half && (stage_tag == current_tag)) ||
                (!u_original.stage_valid && u_original.low_filled &&
                 (u_original.describe(current_tag) == u_original.column)));
      if (u_original.pending && u_original.pending_half)
        assert ((u_original.stage_valid && !u_original.stage_half && (stage_tag == current_tag)) ||
                (!u_original.stage_valid && u_original.low_filled &&
                 (u_original.describe(current_tag) == u_original.column)));
    end
  end

  // Differences follow a band-edge column down the pipeline
  always_comb begin
    if (started) begin
      assert (!select_differs || !u_original.pending || tag_edge(current_tag));
      assert (!stage_differs || !u_original.stage_valid || tag_edge(stage_tag));
      if (u_original.stage_valid && u_original.stage_half)
        assert (u_original.low_filled && (u_original.describe(stage_tag) == u_original.column));
      if (u_mutant.low_words != u_original.low_words)
        assert (band_edge || (!u_original.low_filled && !u_original.column_filled));
      if (u_mutant.high_words != u_original.high_words)
        assert (band_edge || !u_original.column_filled);
    end
  end

endmodule
