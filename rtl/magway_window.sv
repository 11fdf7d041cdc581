// ============================================================================
// magway_window.sv    Strip window and row issue
// ============================================================================

module magway_window #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,

  // Configuration
  input  logic [1:0]          cfg_format,
  input  logic [3:0]          cfg_bit_depth,
  input  logic [2:0]          cfg_ctu_log2,
  input  logic [10:0]         cfg_width,

  // Column stream
  input  logic                col_valid,
  output logic                col_ready,
  input  logic                col_chroma,
  input  logic [255:0]        col_data,
  input  logic [11:0]         col_x,
  input  logic                col_first,
  input  logic                col_last,
  input  logic                col_segment,
  input  logic [127:0]        col_params,
  input  logic                col_band_last,

  // Group stream
  input  logic                grp_valid,
  output logic                grp_ready,
  input  logic [261:0]        grp_data,

  // Output unit
  input  logic                credit_available,
  output logic                issue,
  output logic                result_valid,
  output logic [12*LANES-1:0] result_sample,
  output logic [LANES-1:0]    result_lane_valid,
  output logic [1:0]          result_component,
  output logic [2:0]          result_row,
  output logic [10:0]         result_column,
  output logic                result_end
);

  // Luma strip of LANES+6 columns at positions 0 to COLUMNS-1, chroma strip of
  // LANES+4 columns at positions 1 to COLUMNS-2, fill for the next strip after
  // it. Lane l reads window columns l to l+6 in both components.
  localparam int COLUMNS   = LANES + 6;
  localparam int POSITIONS = COLUMNS + LANES;
  localparam int SLOTS     = 16;
  localparam int WORD      = 15;
  localparam int DEPTH     = 7;
  localparam int SLOT_BITS = 131;

  // Position counts up to POSITIONS, at most 14 with 4 lanes
  localparam int COUNT_BITS = 4;

  // ==========================================================================
  // Strip and row state
  // ==========================================================================

  logic             chroma;
  logic [10:0]      strip;
  logic [2:0]       step;
  logic [LANES-1:0] lanes;
  logic             final_strip;
  logic             ready;
  logic             closing;

  logic             chroma_next;
  logic [10:0]      strip_next;
  logic [2:0]       step_next;
  logic             ready_next;
  logic             closing_next;
  logic             advance;

  // Closing marks the last row of a strip. Its issue shifts the strip buffer,
  // which therefore takes no column in that cycle. Nothing that a strip needs
  // leaves before its last row, so a strip that has issued a row stays ready
  // and the last row needs no check of ready.
  assign issue   = credit_available & ready;
  assign advance = credit_available & closing;
  assign closing_next = step_next == 3'd7;

  // Strip after this one
  logic        chroma_after;
  logic [10:0] strip_after;

  assign chroma_after = chroma ^ final_strip;
  assign strip_after  = final_strip ? 11'd0 : strip + 11'(LANES);

  always_comb begin
    chroma_next = chroma;
    strip_next  = strip;
    step_next   = step;
    if (advance) begin
      chroma_next = chroma_after;
      strip_next  = strip_after;
      step_next   = 3'd0;
    end else if (issue) begin
      step_next = step + 3'd1;
    end
    if (rst) begin
      chroma_next = 1'b0;
      strip_next  = 11'd0;
      step_next   = 3'd0;
    end
  end

  // Valid lanes, final strip and straddled group, for this strip and the
  // strip after it. Span counts the columns of the component from this strip
  // on. Its register copy lets the flags of the strip after this one compare
  // it with constants, because within a component that strip spans
  // span - LANES. The copy is stale only in the cycle after an advance, when
  // no advance can follow.
  logic [10:0]      span;
  logic [10:0]      span_stay;
  logic [10:0]      chroma_width;
  logic [10:0]      width_after;
  logic [LANES-1:0] lanes_stay;
  logic [LANES-1:0] lanes_after;
  logic [LANES-1:0] far_current;
  logic [LANES-1:0] far_after;
  logic             final_stay;
  logic             final_after;
  logic             straddle_current;
  logic             straddle_after;

  // The stay values follow the configuration while the window is idle
  assign chroma_width = {1'b0, cfg_width[10:1]};
  assign width_after  = chroma ? cfg_width : chroma_width;
  assign span_stay    = (chroma ? chroma_width : cfg_width) - strip;
  assign final_stay   = span_stay <= 11'(LANES);
  assign final_after  = final_strip ? (width_after <= 11'(LANES)) : (span <= 11'(2*LANES));

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lanes_stay[l]  = span_stay > 11'(l);
      lanes_after[l] = final_strip ? (width_after > 11'(l)) : (span > 11'(LANES + l));
      far_current[l] = ({1'b0, strip[1:0]} + 3'(l)) >= 3'd4;
      far_after[l]   = ({1'b0, strip_after[1:0]} + 3'(l)) >= 3'd4;
    end
  end

  assign straddle_current = |(lanes & far_current);
  assign straddle_after   = |(lanes_after & far_after);

  logic final_next;

  assign final_next = advance ? final_after : final_stay;

  always_ff @(posedge clk) begin
    chroma      <= chroma_next;
    strip       <= strip_next;
    step        <= step_next;
    span        <= span_stay;
    lanes       <= advance ? lanes_after : lanes_stay;
    final_strip <= final_next;
    ready       <= ready_next;
    closing     <= closing_next;
  end

  // Change of component at the next shift. It selects the shift source of a
  // quarter of the strip buffer and is kept apart from final_strip, which the
  // control paths read. It matters only in a closing cycle, and the term with
  // closing keeps synthesis from merging the two registers.
  logic change_select;

  always_ff @(posedge clk) begin
    change_select <= closing_next & final_next;
  end

  // ==========================================================================
  // Column fill
  // ==========================================================================

  logic [COUNT_BITS-1:0] filled;
  logic [COUNT_BITS-1:0] filled_next;
  logic [COUNT_BITS-1:0] fill_start;
  logic [COUNT_BITS-1:0] fill_start_next;
  logic                  tail;
  logic                  tail_next;
  logic                  fill_complete;
  logic                  column_space_next;
  logic                  col_accept;

  assign fill_start      = chroma ? COUNT_BITS'(COLUMNS - 1) : COUNT_BITS'(COLUMNS);
  assign fill_start_next = chroma_next ? COUNT_BITS'(COLUMNS - 1) : COUNT_BITS'(COLUMNS);
  assign fill_complete   = filled >= fill_start + COUNT_BITS'(LANES);

  assign col_accept = col_valid & col_ready;

  // Columns beyond the last one of a component do not exist, so the count
  // jumps to the fill region once the final strip holds that column.
  always_comb begin
    filled_next = filled;
    tail_next   = tail;
    if (advance) begin
      if (final_strip) begin
        filled_next = filled - COUNT_BITS'(COLUMNS - 1);
      end else if (tail) begin
        filled_next = fill_start;
        tail_next   = 1'b0;
      end else begin
        filled_next = filled - COUNT_BITS'(LANES);
      end
    end else if (col_accept) begin
      if (col_last & final_strip) begin
        filled_next = fill_start;
      end else begin
        filled_next = filled + COUNT_BITS'(1);
        tail_next   = tail | col_last;
      end
    end
    if (rst) begin
      filled_next = '0;
      tail_next   = 1'b0;
    end
  end

  // Once the last column of a component has arrived, the next component waits
  // for the final strip, whose fill region it then takes.
  assign column_space_next = (filled_next < fill_start_next + COUNT_BITS'(LANES))
                           & ~(tail_next & ~final_next);

  always_ff @(posedge clk) begin
    filled    <= filled_next;
    tail      <= tail_next;
    col_ready <= column_space_next & ~closing_next;
  end

  // End of picture, set by the last chroma column of a final band
  logic picture_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      picture_end <= 1'b0;
    end else if (advance & final_strip & chroma) begin
      picture_end <= 1'b0;
    end else if (col_accept & col_chroma & col_last & col_band_last) begin
      picture_end <= 1'b1;
    end
  end

  // ==========================================================================
  // Segment parameters
  // ==========================================================================

  // Only segments that hold output columns are kept. Every column carries the
  // parity of its segment, and the current entry holds the parity in
  // current_tag.
  logic [127:0] segment_current;
  logic [127:0] segment_following;
  logic [1:0]   segment_valid;
  logic         segment_parity;
  logic         current_tag;
  logic         segment_push;
  logic         segment_pop;
  logic         segment_release;
  logic [10:0]  col_width;
  logic         incoming_tag;
  logic         position_tag [POSITIONS];

  assign col_width       = col_chroma ? chroma_width : cfg_width;
  assign segment_push    = col_accept & col_segment & ~col_x[11] & (col_x[10:0] < col_width);
  assign segment_release = final_strip | (position_tag[3 + LANES] != current_tag);
  assign segment_pop     = advance & segment_release;
  assign incoming_tag    = segment_push ? segment_parity : ~segment_parity;

  // A push never meets a pop, because columns are refused while closing
  always_ff @(posedge clk) begin
    if (rst) begin
      segment_valid  <= 2'b00;
      segment_parity <= 1'b0;
      current_tag    <= 1'b0;
    end else begin
      if (segment_pop) begin
        segment_valid <= {1'b0, segment_valid[1]};
        current_tag   <= ~current_tag;
      end else if (segment_push) begin
        segment_valid  <= {segment_valid[0], 1'b1};
        segment_parity <= ~segment_parity;
      end
    end
  end

  logic segment_current_clock;
  logic segment_following_clock;
  logic segment_current_load;
  logic segment_following_load;

  assign segment_current_load   = segment_pop ? segment_valid[1] : (segment_push & ~segment_valid[0]);
  assign segment_following_load = segment_push & segment_valid[0];

  magway_clock_gate u_segment_current_gate (
    .clk         (clk),
    .enable      (segment_current_load | rst),
    .test_enable (test_mode),
    .gated_clk   (segment_current_clock)
  );

  magway_clock_gate u_segment_following_gate (
    .clk         (clk),
    .enable      (segment_following_load | rst),
    .test_enable (test_mode),
    .gated_clk   (segment_following_clock)
  );

  always_ff @(posedge segment_current_clock) begin
    segment_current <= segment_valid[1] ? segment_following : col_params;
  end

  always_ff @(posedge segment_following_clock) begin
    segment_following <= col_params;
  end

  // ==========================================================================
  // Group entries
  // ==========================================================================

  // The current entry is the group of lane 0. It is released after a strip
  // whose successor starts in a later group, and after a final strip.
  // grp_ready comes from its own registers, because group_valid and closing
  // drive whole entries and the strip buffer.
  logic [261:0] group_current;
  logic [261:0] group_following;
  logic [1:0]   group_valid;
  logic [1:0]   group_valid_next;
  logic         group_space;
  logic         group_armed;
  logic         group_release_next;
  logic         group_push;
  logic         group_pop;

  assign group_pop  = credit_available & group_armed;
  assign grp_ready  = group_space | group_pop;
  assign group_push = grp_valid & grp_ready;

  always_comb begin
    if (group_pop) begin
      group_valid_next = {group_valid[1] & group_push, group_valid[1] | group_push};
    end else begin
      group_valid_next = {group_valid[1] | (group_valid[0] & group_push), group_valid[0] | group_push};
    end
    if (rst) begin
      group_valid_next = 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    group_valid <= group_valid_next;
    group_space <= ~group_valid_next[1];
  end

  logic group_current_clock;
  logic group_following_clock;
  logic group_current_load;
  logic group_following_load;

  assign group_current_load   = group_pop ? (group_valid[1] | group_push) : (group_push & ~group_valid[0]);
  assign group_following_load = group_push & (group_pop ? group_valid[1] : group_valid[0]);

  magway_clock_gate u_group_current_gate (
    .clk         (clk),
    .enable      (group_current_load | rst),
    .test_enable (test_mode),
    .gated_clk   (group_current_clock)
  );

  magway_clock_gate u_group_following_gate (
    .clk         (clk),
    .enable      (group_following_load | rst),
    .test_enable (test_mode),
    .gated_clk   (group_following_clock)
  );

  always_ff @(posedge group_current_clock) begin
    group_current <= group_valid[1] ? group_following : grp_data;
  end

  always_ff @(posedge group_following_clock) begin
    group_following <= grp_data;
  end

  // ==========================================================================
  // Row readiness
  // ==========================================================================

  // A strip after a change of component never finds all its columns in the
  // fill, which holds only LANES of them. The jump of the count for a partial
  // final strip is seen a cycle later.
  logic columns_current;
  logic columns_written;
  logic columns_advanced;
  logic columns_next;
  logic straddle_next;

  assign columns_current  = filled >= fill_start;
  assign columns_written  = filled >= fill_start - COUNT_BITS'(1);
  assign columns_advanced = ~final_strip & (tail | fill_complete);
  assign columns_next     = advance ? columns_advanced : (col_accept ? columns_written : columns_current);
  assign straddle_next    = advance ? straddle_after : straddle_current;

  // No group entry is held in reset, so ready_next is low there
  assign ready_next = columns_next
                    & group_valid_next[0]
                    & (group_valid_next[1] | ~straddle_next);

  assign group_release_next = final_next | (({1'b0, strip_next[1:0]} + 3'(LANES)) >= 3'd4);

  always_ff @(posedge clk) begin
    group_armed <= closing_next & group_release_next;
  end

  // ==========================================================================
  // Strip buffer
  // ==========================================================================

  logic [SLOTS*WORD-1:0] incoming_word;
  logic [SLOTS*WORD-1:0] position_word [POSITIONS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      incoming_word[i*WORD +: WORD] = col_data[i*16 +: WORD];
    end
  end

  // A strip shifts by LANES positions, and a change of component by
  // COLUMNS-1, which brings the fill to position 0 for luma and 1 for chroma.
  for (genvar j = 0; j < POSITIONS; j++) begin : g_position
    logic                  clock;
    logic                  write;
    logic [SLOTS*WORD-1:0] word;
    logic                  tag;

    assign write = col_accept & (filled == COUNT_BITS'(j));

    if (j < COLUMNS) begin : g_strip
      logic [SLOTS*WORD-1:0] shifted_word;
      logic                  shifted_tag;

      if (j <= LANES) begin : g_change
        assign shifted_word = change_select ? position_word[j + COLUMNS - 1] : position_word[j + LANES];
        assign shifted_tag  = change_select ? position_tag[j + COLUMNS - 1] : position_tag[j + LANES];
      end else begin : g_shift
        assign shifted_word = position_word[j + LANES];
        assign shifted_tag  = position_tag[j + LANES];
      end

      magway_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance | write | rst),
        .test_enable (test_mode),
        .gated_clk   (clock)
      );

      always_ff @(posedge clock) begin
        word <= closing ? shifted_word : incoming_word;
        tag  <= closing ? shifted_tag : incoming_tag;
      end
    end else begin : g_fill
      magway_clock_gate u_gate (
        .clk         (clk),
        .enable      (write | rst),
        .test_enable (test_mode),
        .gated_clk   (clock)
      );

      always_ff @(posedge clock) begin
        word <= incoming_word;
        tag  <= incoming_tag;
      end
    end

    assign position_word[j] = word;
    assign position_tag[j]  = tag;
  end

  // ==========================================================================
  // Window row selection
  // ==========================================================================

  // A strip's first luma row, first Cb row and first Cr row load all 7 window
  // rows (slot bases 0, -1 and 7). Every other row shifts the window up and
  // takes only its bottom row, slot base+6.
  logic             full_row;
  logic             full_luma;
  logic             full_cb;
  logic             full_cr;
  logic [SLOTS-1:5] bottom_select;
  logic             full_row_next;
  logic [3:0]       bottom_slot_next;
  logic [SLOTS-1:5] bottom_select_next;

  assign full_row_next = (step_next[1:0] == 2'd0) & (~step_next[2] | chroma_next);

  // Slot 16 of the last Cr row wraps to 0, which selects nothing: that window
  // row is outside the chroma reach.
  always_comb begin
    if (!chroma_next) begin
      bottom_slot_next = {1'b0, step_next} + 4'd6;
    end else if (!step_next[2]) begin
      bottom_slot_next = {1'b0, step_next} + 4'd5;
    end else begin
      bottom_slot_next = {1'b0, step_next} + 4'd9;
    end
    for (int i = 5; i < SLOTS; i++) begin
      bottom_select_next[i] = bottom_slot_next == 4'(i);
    end
  end

  // Decoded a cycle early, because each select drives a whole window row
  always_ff @(posedge clk) begin
    full_row      <= full_row_next;
    full_luma     <= full_row_next & ~chroma_next;
    full_cb       <= full_row_next & chroma_next & ~step_next[2];
    full_cr       <= full_row_next & chroma_next & step_next[2];
    bottom_select <= bottom_select_next;
  end

  logic [WORD-1:0] window_word      [7][COLUMNS];
  logic [WORD-1:0] window_word_next [7][COLUMNS];

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      window_word_next[6][c] = '0;
      for (int i = 5; i < SLOTS; i++) begin
        window_word_next[6][c] |= {WORD{bottom_select[i]}} & position_word[c][i*WORD +: WORD];
      end
      for (int k = 0; k < 6; k++) begin
        window_word_next[k][c] = ({WORD{~full_row}} & window_word[k + 1][c])
                               | ({WORD{full_cr}}   & position_word[c][(k + 7)*WORD +: WORD]);
        // Row 0 of a first Cb row is outside the chroma reach
        if (k == 0) begin
          window_word_next[k][c] |= {WORD{full_luma | full_cb}} & position_word[c][0 +: WORD];
        end else begin
          window_word_next[k][c] |= ({WORD{full_luma}} & position_word[c][k*WORD +: WORD])
                                  | ({WORD{full_cb}}   & position_word[c][(k - 1)*WORD +: WORD]);
        end
      end
    end
  end

  // ==========================================================================
  // Lane parameters and group slots
  // ==========================================================================

  logic [SLOT_BITS-1:0] lane_slot_next   [LANES];
  logic [63:0]          lane_params_next [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [261:0] entry;
      logic [127:0] record;
      entry  = (({1'b0, strip[1:0]} + 3'(l)) >= 3'd4) ? group_following : group_current;
      record = (position_tag[l + 3] != current_tag) ? segment_following : segment_current;
      lane_slot_next[l]   = step[2] ? entry[2*SLOT_BITS-1:SLOT_BITS] : entry[SLOT_BITS-1:0];
      lane_params_next[l] = (chroma & step[2]) ? record[127:64] : record[63:0];
    end
  end

  // ==========================================================================
  // Window register
  // ==========================================================================

  logic                 window_clock;
  logic [SLOT_BITS-1:0] lane_slot   [LANES];
  logic [63:0]          lane_params [LANES];
  logic [1:0]           window_component;
  logic [2:0]           window_row;
  logic [10:0]          window_column;
  logic [LANES-1:0]     window_lanes;
  logic                 window_end;

  magway_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (issue | rst),
    .test_enable (test_mode),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    for (int r = 0; r < 7; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        window_word[r][c] <= window_word_next[r][c];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      lane_slot[l]   <= lane_slot_next[l];
      lane_params[l] <= lane_params_next[l];
    end
    window_component <= {chroma & step[2], chroma & ~step[2]};
    window_row       <= {~chroma & step[2], step[1:0]};
    window_column    <= strip;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_lanes <= '0;
      window_end   <= 1'b0;
    end else begin
      window_lanes <= {LANES{issue}} & lanes;
      window_end   <= advance & chroma & final_strip & picture_end;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [11:0] lane_sample [LANES];

  for (genvar l = 0; l < LANES; l++) begin : u_lane
    logic [783:0] neighbourhood;

    always_comb begin
      for (int r = 0; r < 7; r++) begin
        for (int c = 0; c < 7; c++) begin
          neighbourhood[(r*7 + c)*16 +: 16] = {1'b0, window_word[r][l + c]};
        end
      end
    end

    magway_lane lane (
      .clk          (clk),
      .rst          (rst),
      .in_valid     (window_lanes[l]),
      .in_window    (neighbourhood),
      .in_chroma    (window_component != 2'd0),
      .in_format    (cfg_format),
      .in_bit_depth (cfg_bit_depth),
      .in_params    (lane_params[l]),
      .in_slot      (lane_slot[l]),
      .out_sample   (lane_sample[l])
    );
  end

  // ==========================================================================
  // Result side-band
  // ==========================================================================

  logic [LANES-1:0] delay_lanes     [DEPTH];
  logic             delay_end       [DEPTH];
  logic [1:0]       delay_component [DEPTH];
  logic [2:0]       delay_row       [DEPTH];
  logic [10:0]      delay_column    [DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < DEPTH; d++) begin
        delay_lanes[d] <= '0;
        delay_end[d]   <= 1'b0;
      end
    end else begin
      delay_lanes[0] <= window_lanes;
      delay_end[0]   <= window_end;
      for (int d = 1; d < DEPTH; d++) begin
        delay_lanes[d] <= delay_lanes[d - 1];
        delay_end[d]   <= delay_end[d - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_component[0] <= window_component;
    delay_row[0]       <= window_row;
    delay_column[0]    <= window_column;
    for (int d = 1; d < DEPTH; d++) begin
      delay_component[d] <= delay_component[d - 1];
      delay_row[d]       <= delay_row[d - 1];
      delay_column[d]    <= delay_column[d - 1];
    end
  end

  // Lanes without a column are zeroed, because their windows hold stale
  // columns and the east beat must not depend on them.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      result_sample[12*l +: 12] = {12{delay_lanes[DEPTH - 1][l]}} & lane_sample[l];
    end
  end

  assign result_valid      = delay_lanes[DEPTH - 1][0];
  assign result_lane_valid = delay_lanes[DEPTH - 1];
  assign result_component  = delay_component[DEPTH - 1];
  assign result_row        = delay_row[DEPTH - 1];
  assign result_column     = delay_column[DEPTH - 1];
  assign result_end        = delay_end[DEPTH - 1];

endmodule
