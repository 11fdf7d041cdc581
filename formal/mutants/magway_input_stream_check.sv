// ============================================================================
// magway_input_stream_check.sv    West beat stream against the SAO assumptions
// ============================================================================

module magway_input_stream_check #(
  parameter bit RESET_CASE = 1'b1
) (
  input  logic         reset_request,
  input  logic         port_reset_request,
  input  logic [1:0]   cfg_format,
  input  logic         cfg_sao_ahead,
  input  logic [2:0]   cfg_ctu_log2,
  input  logic [10:0]  cfg_width,
  input  logic         cfg_valid,
  input  logic         pix_in_valid,
  input  logic [127:0] pix_in_data,
  input  logic         ctu_in_valid,
  input  logic [63:0]  ctu_in_data,
  input  logic         beat_ready,
  input  logic         record_ready
);

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  // rst_port covers rst, as the reset synchronizer gives it
  logic clk;
  logic started = 1'b0;
  logic rst;
  logic rst_port;

  magway_formal_clock u_clock (
    .clk      (clk),
    .power_up ()
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst      = ~started | reset_request;
  assign rst_port = rst | port_reset_request;

  // The configuration changes only between pictures, and here not at all
  logic [1:0]  held_format;
  logic        held_sao_ahead;
  logic [2:0]  held_ctu_log2;
  logic [10:0] held_width;

  always_ff @(posedge clk) begin
    held_format    <= cfg_format;
    held_sao_ahead <= cfg_sao_ahead;
    held_ctu_log2  <= cfg_ctu_log2;
    held_width     <= cfg_width;
  end

  always_comb begin
    if (started) begin
      assume (cfg_format == held_format);
      assume (cfg_sao_ahead == held_sao_ahead);
      assume (cfg_ctu_log2 == held_ctu_log2);
      assume (cfg_width == held_width);
    end
  end

  // ==========================================================================
  // West port sequencing
  // ==========================================================================

  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_second;
  logic         beat_chroma;
  logic [11:0]  beat_x;
  logic         beat_start;
  logic         beat_segment;
  logic         beat_last;
  logic         beat_end;
  logic         beat_prime;
  logic         beat_band_last;
  logic [155:0] beat_record;
  logic         record_valid;
  logic [127:0] record_data;
  logic         picture_start;
  logic         pix_in_ready;
  logic         ctu_in_ready;

  magway_input u_input (
    .clk            (clk),
    .rst            (rst),
    .rst_port       (rst_port),
    .test_mode      (1'b0),
    .cfg_format     (cfg_format),
    .cfg_sao_ahead  (cfg_sao_ahead),
    .cfg_ctu_log2   (cfg_ctu_log2),
    .cfg_width      (cfg_width),
    .cfg_valid      (cfg_valid),
    .picture_start  (picture_start),
    .pix_in_valid   (pix_in_valid),
    .pix_in_ready   (pix_in_ready),
    .pix_in_data    (pix_in_data),
    .ctu_in_valid   (ctu_in_valid),
    .ctu_in_ready   (ctu_in_ready),
    .ctu_in_data    (ctu_in_data),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_second    (beat_second),
    .beat_chroma    (beat_chroma),
    .beat_x         (beat_x),
    .beat_start     (beat_start),
    .beat_segment   (beat_segment),
    .beat_last      (beat_last),
    .beat_end       (beat_end),
    .beat_prime     (beat_prime),
    .beat_band_last (beat_band_last),
    .beat_record    (beat_record),
    .record_valid   (record_valid),
    .record_ready   (record_ready),
    .record_data    (record_data)
  );

  // ==========================================================================
  // Stream assumptions of the SAO ahead miter
  // ==========================================================================

  // The same tracking as in the miter: the tag of the last window load
  logic sao_mode;
  logic expected_second;
  logic window_load;
  logic loaded_chroma;
  logic loaded_end;
  logic loaded_in_reset;
  logic beat_first_dealt;

  assign sao_mode         = (cfg_format == 2'd2) & cfg_sao_ahead;
  assign window_load      = (sao_mode & beat_valid & beat_ready & ~beat_second) | rst;
  assign beat_first_dealt = beat_x == (beat_chroma ? 12'hffd : 12'hffc);

  always_ff @(posedge clk) begin
    if (rst)
      expected_second <= 1'b0;
    else if (beat_valid && beat_ready)
      expected_second <= sao_mode & ~expected_second;
  end

  always_ff @(posedge clk) begin
    if (window_load) begin
      loaded_chroma   <= beat_chroma;
      loaded_end      <= beat_end;
      loaded_in_reset <= rst;
    end
  end

  always_comb begin
    if (started) begin
      assert (beat_second == expected_second);
      if (window_load && !rst && beat_chroma != loaded_chroma)
        assert (beat_first_dealt && (loaded_end || (loaded_in_reset && RESET_CASE)));
    end
  end

  // ==========================================================================
  // Induction invariants
  // ==========================================================================

  // Between two landings the position moves by one column at most
  logic position_first_dealt;

  assign position_first_dealt = u_input.x == (u_input.chroma ? 12'hffd : 12'hffc);

  always_comb begin
    if (started && sao_mode) begin
      if (u_input.second)
        assert (u_input.chroma == loaded_chroma && u_input.band_end == loaded_end);
      if (u_input.chroma != loaded_chroma)
        assert (position_first_dealt && (loaded_end || loaded_in_reset));
    end
  end

endmodule
