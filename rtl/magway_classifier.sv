// ============================================================================
// magway_classifier.sv    ALF classes, CDEF directions and group entries
// ============================================================================

module magway_classifier #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic [1:0]   cfg_format,
  input  logic [3:0]   cfg_bit_depth,
  input  logic [10:0]  cfg_width,
  input  logic         col_valid,
  output logic         col_ready,
  input  logic         col_delay_ready,
  input  logic         col_chroma,
  input  logic [255:0] col_data,
  input  logic [11:0]  col_x,
  input  logic         col_first,
  input  logic         col_segment,
  input  logic [127:0] col_params,
  output logic         grp_valid,
  input  logic         grp_ready,
  output logic [261:0] grp_data,
  input  logic         coef_write,
  input  logic [7:0]   coef_write_address,
  input  logic [127:0] coef_write_data,
  output logic         coef_sram_enable,
  output logic         coef_sram_write,
  output logic [7:0]   coef_sram_address,
  output logic [127:0] coef_sram_write_data,
  input  logic [127:0] coef_sram_read_data
);

  // col_ready is this unit's own readiness. A column is taken when
  // col_delay_ready, the column delay's own readiness, is also high.

  // ==========================================================================
  // Column decode
  // ==========================================================================

  logic signed [11:0] x;
  logic               luma;
  logic               format_cdef;
  logic               format_alf;
  logic               take;
  logic               column_outside;

  assign x              = col_x;
  assign luma           = !col_chroma;
  assign format_cdef    = cfg_format == 2'd1;
  assign format_alf     = cfg_format == 2'd2;
  assign take           = col_valid && col_ready && col_delay_ready;
  assign column_outside = col_data[16*3 + 13];

  // Parameters of the segment that holds the column. Fields per component:
  // ALF on, ALF filter, CDEF primary strength.
  logic       held_on     [0:1];
  logic [5:0] held_filter [0:1];
  logic [3:0] held_pri    [0:1];
  logic       segment_on     [0:1];
  logic [5:0] segment_filter [0:1];
  logic [3:0] segment_pri    [0:1];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      segment_on[c]     = col_segment ? col_params[64*c + 39] : held_on[c];
      segment_filter[c] = col_segment ? col_params[64*c + 40 +: 6] : held_filter[c];
      segment_pri[c]    = col_segment ? col_params[64*c + 46 +: 4] : held_pri[c];
    end
  end

  always_ff @(posedge clk) begin
    if (take && col_segment) begin
      for (int c = 0; c < 2; c++) begin
        held_on[c]     <= segment_on[c];
        held_filter[c] <= segment_filter[c];
        held_pri[c]    <= segment_pri[c];
      end
    end
  end

  logic [7:0] segment_pri_depth [0:1];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      segment_pri_depth[c] = {4'b0, segment_pri[c]} << (cfg_bit_depth - 4'd8);
    end
  end

  // ==========================================================================
  // Record slots
  // ==========================================================================

  // Records are counted against the queue when their last column is taken,
  // so a result never waits for queue space.
  logic       alf_emit_column;
  logic       cdef_column;
  logic       cdef_block_end;
  logic       simple_column;
  logic [1:0] needed_credits;
  logic [3:0] credits;
  logic       record_pop;

  assign alf_emit_column = format_alf && luma && x >= 12'sd6 && x[1:0] == 2'd2;
  assign cdef_column     = format_cdef && luma && x >= 12'sd0 && x < $signed({1'b0, cfg_width});
  assign cdef_block_end  = cdef_column && x[2:0] == 3'd7;
  assign simple_column   = (col_chroma || cfg_format == 2'd0) && x >= 12'sd3 && x[1:0] == 2'd3;
  assign needed_credits  = cdef_block_end ? 2'd2 : {1'b0, alf_emit_column | simple_column};

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 4'd8;
    end else begin
      credits <= credits - (take ? {2'b0, needed_credits} : 4'd0) + {3'b0, record_pop};
    end
  end

  // ==========================================================================
  // ALF gradients
  // ==========================================================================

  // Gradient column x - 1 is computed once column x is loaded. At a left
  // picture edge the outside columns pass through, and the first inside
  // column also stands for them.
  logic         needs_gradient;
  logic         left_outside;
  logic         left_pending;
  logic         gradient_ready;
  logic         gradient_busy;
  logic         gradient_sums_valid;
  logic [143:0] gradient_sums;
  logic         gradient_boundary;
  logic         alf_take;

  assign needs_gradient = x >= -12'sd1 && !(x < 12'sd0 && column_outside);
  assign left_outside   = x < 12'sd0 && column_outside;
  assign alf_take       = take && format_alf && luma;

  always_ff @(posedge clk) begin
    if (rst) begin
      left_pending <= 1'b0;
    end else if (alf_take && left_outside) begin
      left_pending <= 1'b1;
    end else if (alf_take && needs_gradient) begin
      left_pending <= 1'b0;
    end
  end

  magway_class_gradient u_gradient (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .load            (alf_take),
    .column_data     (col_data[223:0]),
    .load_gradient   (needs_gradient),
    .load_left       (left_pending && needs_gradient),
    .load_right      (x >= 12'sd0 && column_outside),
    .load_odd        (!x[0]),
    .load_quad_start (x[1:0] == 2'd3),
    .load_quad_end   (x[1:0] == 2'd2),
    .load_emit       (alf_emit_column),
    .ready           (gradient_ready),
    .busy            (gradient_busy),
    .sums_valid      (gradient_sums_valid),
    .sums            (gradient_sums),
    .boundary        (gradient_boundary)
  );

  // ==========================================================================
  // ALF classes
  // ==========================================================================

  logic       class_busy;
  logic       class_done;
  logic [9:0] class_fields;
  logic [3:0] transpose_fields;
  logic [4:0] class_index [0:1];
  logic [1:0] class_transpose [0:1];

  magway_alf_class u_class (
    .clk         (clk),
    .rst         (rst),
    .start       (gradient_sums_valid),
    .sums        (gradient_sums),
    .boundary    (gradient_boundary),
    .bit_depth   (cfg_bit_depth),
    .busy        (class_busy),
    .done        (class_done),
    .class_index (class_fields),
    .transpose   (transpose_fields)
  );

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      class_index[b]     = class_fields[5*b +: 5];
      class_transpose[b] = transpose_fields[2*b +: 2];
    end
  end

  // Group g's filter is taken at column 4g+3 and read when its classes are
  // done, after column 4g+6 and well before column 4g+19 reuses the entry.
  logic       group_on     [0:3];
  logic [5:0] group_filter [0:3];
  logic       alf_first_pending;
  logic [1:0] alf_group;
  logic [1:0] alf_record_group;

  always_ff @(posedge clk) begin
    if (alf_take && x >= 12'sd3 && x[1:0] == 2'd3) begin
      group_on[x[3:2]]     <= segment_on[0];
      group_filter[x[3:2]] <= segment_filter[0];
    end
  end

  assign alf_record_group = alf_first_pending ? 2'd0 : alf_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      alf_first_pending <= 1'b0;
      alf_group         <= '0;
    end else begin
      if (alf_take && col_first) begin
        alf_first_pending <= 1'b1;
      end else if (class_done) begin
        alf_first_pending <= 1'b0;
      end
      if (class_done) begin
        alf_group <= alf_record_group + 2'd1;
      end
    end
  end

  // ==========================================================================
  // CDEF directions
  // ==========================================================================

  logic [63:0] cdef_pixels;
  logic        cdef_ready;
  logic        cdef_busy;
  logic        cdef_result_valid;
  logic [2:0]  cdef_direction;
  logic [19:0] cdef_variance;
  logic [4:0]  cdef_tag;

  // Samples reduced to 8 bits and centred: (x >> (bd - 8)) - 128
  always_comb begin
    logic [11:0] sample;
    logic [11:0] reduced;

    for (int i = 0; i < 8; i++) begin
      sample  = col_data[16*(3 + i) +: 12];
      reduced = sample >> (cfg_bit_depth - 4'd8);
      cdef_pixels[8*i +: 8] = {~reduced[7], reduced[6:0]};
    end
  end

  // One search takes a block in 19 cycles and four lanes use a block every
  // 16, so at four lanes a second search takes every other block.
  localparam int SEARCHES = LANES == 4 ? 2 : 1;

  logic        search_column    [0:SEARCHES-1];
  logic        search_ready     [0:SEARCHES-1];
  logic        search_busy      [0:SEARCHES-1];
  logic        search_result    [0:SEARCHES-1];
  logic [2:0]  search_direction [0:SEARCHES-1];
  logic [19:0] search_variance  [0:SEARCHES-1];
  logic [4:0]  search_tag       [0:SEARCHES-1];

  magway_cdef_direction u_cdef (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .column_valid     (take && search_column[0]),
    .column_pixels    (cdef_pixels),
    .column_tag       ({x == 12'sd0, segment_pri[0]}),
    .column_ready     (search_ready[0]),
    .busy             (search_busy[0]),
    .result_valid     (search_result[0]),
    .result_direction (search_direction[0]),
    .result_variance  (search_variance[0]),
    .result_tag       (search_tag[0])
  );

  // Luma strength (pri << (bd-8)) adjusted by the block variance, then two records
  logic [3:0]  variance_strength;
  logic [7:0]  cdef_pri_depth;
  logic [11:0] cdef_pri_scaled;
  logic [1:0]  cdef_write;
  logic [7:0]  cdef_pri_adjusted;
  logic [2:0]  cdef_used_direction;

  always_comb begin
    variance_strength = 4'd0;
    for (int k = 0; k < 14; k++) begin
      if (cdef_variance[6 + k]) begin
        variance_strength = k > 12 ? 4'd12 : 4'(k);
      end
    end
  end

  assign cdef_pri_depth  = {4'b0, cdef_tag[3:0]} << (cfg_bit_depth - 4'd8);
  assign cdef_pri_scaled = cdef_pri_depth * ({1'b0, variance_strength} + 5'd4) + 12'd8;

  always_ff @(posedge clk) begin
    if (rst) begin
      cdef_write <= '0;
    end else begin
      cdef_write <= {cdef_write[0], cdef_result_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (cdef_result_valid) begin
      cdef_pri_adjusted   <= cdef_variance == 20'd0 ? 8'd0 : cdef_pri_scaled[11:4];
      cdef_used_direction <= cdef_pri_depth != 8'd0 ? cdef_direction : 3'd0;
    end
  end

  // ==========================================================================
  // Records
  // ==========================================================================

  // Records of SAO luma groups and of every chroma group are built from the
  // taken column and written one cycle later.
  logic        simple_write;
  logic [22:0] simple_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      simple_write <= 1'b0;
    end else begin
      simple_write <= take && simple_column;
    end
  end

  always_ff @(posedge clk) begin
    if (take && simple_column) begin
      simple_record       <= '0;
      simple_record[0]    <= col_chroma;
      simple_record[1]    <= x == 12'sd3;
      if (format_alf) begin
        simple_record[2]     <= segment_on[0];
        simple_record[8:3]   <= segment_filter[0];
        simple_record[9]     <= segment_on[1];
        simple_record[15:10] <= segment_filter[1];
      end else if (format_cdef) begin
        simple_record[9:2]   <= segment_pri_depth[0];
        simple_record[17:10] <= segment_pri_depth[1];
      end
    end
  end

  logic        record_write;
  logic [22:0] record;

  always_comb begin
    record_write = 1'b0;
    record       = simple_record;
    if (class_done) begin
      record_write   = 1'b1;
      record         = '0;
      record[1]      = alf_first_pending;
      record[2]      = group_on[alf_record_group];
      record[8:3]    = group_filter[alf_record_group];
      record[13:9]   = class_index[0];
      record[15:14]  = class_transpose[0];
      record[20:16]  = class_index[1];
      record[22:21]  = class_transpose[1];
    end else if (|cdef_write) begin
      record_write  = 1'b1;
      record        = '0;
      record[1]     = cdef_write[0] && cdef_tag[4];
      record[4:2]   = cdef_used_direction;
      record[12:5]  = cdef_pri_adjusted;
      record[15:13] = cdef_direction;
      record[16]    = cdef_write[0];
    end else if (simple_write) begin
      record_write = 1'b1;
    end
  end

  logic        queue_valid;
  logic [22:0] queue_data;

  magway_class_queue u_queue (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .write_valid (record_write),
    .write_data  (record),
    .read_valid  (queue_valid),
    .read_data   (queue_data),
    .read_ready  (record_pop)
  );

  logic coef_record_ready;

  assign record_pop = queue_valid && coef_record_ready;

  magway_coef u_coef (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .cfg_format         (cfg_format),
    .record_valid       (queue_valid),
    .record_data        (queue_data),
    .record_ready       (coef_record_ready),
    .coef_write         (coef_write),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data),
    .sram_enable        (coef_sram_enable),
    .sram_write         (coef_sram_write),
    .sram_address       (coef_sram_address),
    .sram_write_data    (coef_sram_write_data),
    .sram_read_data     (coef_sram_read_data),
    .grp_valid          (grp_valid),
    .grp_ready          (grp_ready),
    .grp_data           (grp_data)
  );

  // ==========================================================================
  // Column readiness
  // ==========================================================================

  // Readiness comes from registers, apart from the first column of a chroma
  // band, which waits until every luma record of the band before it is
  // queued. Two free queue slots cover the records of any column.
  logic luma_busy;
  logic column_space;

  assign luma_busy    = gradient_busy || class_busy || cdef_busy || (|cdef_write) || simple_write;
  assign column_space = credits >= 4'd2 && (!format_alf || gradient_ready) && (!format_cdef || cdef_ready);
  assign col_ready    = column_space && !(col_chroma && col_first && luma_busy);

  // ==========================================================================
  // CDEF search turns
  // ==========================================================================

  // These come after every other cell of the unit, so that the three-lane
  // build elaborates to the same cells under the same names.
  if (LANES == 4) begin : g_cdef_pair
    logic       turn;
    logic [2:0] turn_column;
    logic       result_second;
    logic       result_second_held;

    magway_cdef_direction u_cdef_second (
      .clk              (clk),
      .rst              (rst),
      .test_mode        (test_mode),
      .column_valid     (take && search_column[1]),
      .column_pixels    (cdef_pixels),
      .column_tag       ({x == 12'sd0, segment_pri[0]}),
      .column_ready     (search_ready[1]),
      .busy             (search_busy[1]),
      .result_valid     (search_result[1]),
      .result_direction (search_direction[1]),
      .result_variance  (search_variance[1]),
      .result_tag       (search_tag[1])
    );

    // Blocks in turn
    assign search_column[0] = cdef_column && !turn;
    assign search_column[1] = cdef_column && turn;
    assign cdef_ready       = turn ? search_ready[1] : search_ready[0];

    always_ff @(posedge clk) begin
      if (rst) begin
        turn        <= 1'b0;
        turn_column <= '0;
      end else if (take && cdef_column) begin
        turn_column <= turn_column + 3'd1;
        if (turn_column == 3'd7) begin
          turn <= !turn;
        end
      end
    end

    // Results keep block order and come at least 8 cycles apart. The records
    // read a result for two cycles after it is valid, so the select holds
    // the search that gave the last one.
    assign result_second = search_result[1] || (result_second_held && !search_result[0]);

    always_ff @(posedge clk) begin
      result_second_held <= result_second;
    end

    assign cdef_busy         = search_busy[0] || search_busy[1];
    assign cdef_result_valid = search_result[0] || search_result[1];
    assign cdef_direction    = result_second ? search_direction[1] : search_direction[0];
    assign cdef_variance     = result_second ? search_variance[1] : search_variance[0];
    assign cdef_tag          = result_second ? search_tag[1] : search_tag[0];
  end else begin : g_cdef_single
    assign search_column[0]  = cdef_column;
    assign cdef_ready        = search_ready[0];
    assign cdef_busy         = search_busy[0];
    assign cdef_result_valid = search_result[0];
    assign cdef_direction    = search_direction[0];
    assign cdef_variance     = search_variance[0];
    assign cdef_tag          = search_tag[0];
  end

endmodule
