// ============================================================================
// magway_ilf.sv    Magway-ILF in-loop filter slice
// ============================================================================

module magway_ilf #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,

  // West samples
  input  logic         pix_in_valid,
  output logic         pix_in_ready,
  input  logic [127:0] pix_in_data,

  // West CTU parameters
  input  logic         ctu_in_valid,
  output logic         ctu_in_ready,
  input  logic [63:0]  ctu_in_data,

  // East samples
  output logic         pix_out_valid,
  output logic [127:0] pix_out_data,
  input  logic         pix_out_credit,
  output logic         pix_out_active,
  input  logic         pix_out_ack,

  // AHB-Lite
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // The chains are stitched after placement, which connects the scan ports
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst;
  logic rst_port;
  logic hrst;
  logic hresetn_synced;

  magway_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .rst            (rst),
    .rst_port       (rst_port),
    .hrst           (hrst),
    .hresetn_synced (hresetn_synced)
  );

  // ==========================================================================
  // Register file and crossings
  // ==========================================================================

  logic         cfg_request;
  logic         cfg_acknowledge;
  logic         cfg_accepted;
  logic [18:0]  cfg_payload;
  logic         coef_request;
  logic         coef_acknowledge;
  logic         coef_accepted;
  logic [7:0]   coef_payload_address;
  logic [127:0] coef_payload_data;
  logic         status_idle;
  logic         status_reset;
  logic         status_cfg_valid;

  magway_regfile u_regfile (
    .hclk                 (hclk),
    .hrst                 (hrst),
    .hresetn_synced       (hresetn_synced),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .cfg_request          (cfg_request),
    .cfg_acknowledge      (cfg_acknowledge),
    .cfg_accepted         (cfg_accepted),
    .cfg_payload          (cfg_payload),
    .coef_request         (coef_request),
    .coef_acknowledge     (coef_acknowledge),
    .coef_accepted        (coef_accepted),
    .coef_payload_address (coef_payload_address),
    .coef_payload_data    (coef_payload_data),
    .status_idle          (status_idle),
    .status_reset         (status_reset),
    .status_cfg_valid     (status_cfg_valid)
  );

  logic         picture_start;
  logic         picture_done;
  logic [1:0]   cfg_format;
  logic         cfg_sao_ahead;
  logic [3:0]   cfg_bit_depth;
  logic [2:0]   cfg_ctu_log2;
  logic [10:0]  cfg_width;
  logic         cfg_valid;
  logic         coef_write;
  logic [7:0]   coef_write_address;
  logic [127:0] coef_write_data;

  magway_crossing u_crossing (
    .clk                  (clk),
    .rst                  (rst),
    .hclk                 (hclk),
    .cfg_request          (cfg_request),
    .cfg_payload          (cfg_payload),
    .coef_request         (coef_request),
    .coef_payload_address (coef_payload_address),
    .coef_payload_data    (coef_payload_data),
    .cfg_acknowledge      (cfg_acknowledge),
    .cfg_accepted         (cfg_accepted),
    .coef_acknowledge     (coef_acknowledge),
    .coef_accepted        (coef_accepted),
    .status_idle          (status_idle),
    .status_reset         (status_reset),
    .status_cfg_valid     (status_cfg_valid),
    .picture_start        (picture_start),
    .picture_done         (picture_done),
    .cfg_format           (cfg_format),
    .cfg_sao_ahead        (cfg_sao_ahead),
    .cfg_bit_depth        (cfg_bit_depth),
    .cfg_ctu_log2         (cfg_ctu_log2),
    .cfg_width            (cfg_width),
    .cfg_valid            (cfg_valid),
    .coef_write           (coef_write),
    .coef_write_address   (coef_write_address),
    .coef_write_data      (coef_write_data)
  );

  // ==========================================================================
  // West port
  // ==========================================================================

  logic         beat_valid;
  logic         beat_ready;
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
  logic         record_ready;
  logic [127:0] record_data;

  magway_input u_input (
    .clk            (clk),
    .rst            (rst),
    .rst_port       (rst_port),
    .test_mode      (test_mode),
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
  // Line buffers
  // ==========================================================================

  logic         lb_luma0_enable;
  logic         lb_luma1_enable;
  logic         lb_luma2_enable;
  logic         lb_chroma0_enable;
  logic         lb_chroma1_enable;
  logic         lb_luma0_write;
  logic         lb_luma1_write;
  logic         lb_luma2_write;
  logic         lb_chroma0_write;
  logic         lb_chroma1_write;
  logic [7:0]   lb_luma0_address;
  logic [7:0]   lb_luma1_address;
  logic [7:0]   lb_luma2_address;
  logic [7:0]   lb_chroma0_address;
  logic [7:0]   lb_chroma1_address;
  logic [255:0] lb_luma0_write_data;
  logic [255:0] lb_luma1_write_data;
  logic [255:0] lb_luma2_write_data;
  logic [255:0] lb_chroma0_write_data;
  logic [255:0] lb_chroma1_write_data;
  logic [255:0] lb_luma0_read_data;
  logic [255:0] lb_luma1_read_data;
  logic [255:0] lb_luma2_read_data;
  logic [255:0] lb_chroma0_read_data;
  logic [255:0] lb_chroma1_read_data;

  logic         col_valid;
  logic         col_ready;
  logic         col_chroma;
  logic [255:0] col_data;
  logic [11:0]  col_x;
  logic         col_first;
  logic         col_last;
  logic         col_segment;
  logic         col_band_last;

  magway_linebuf u_linebuf (
    .clk                   (clk),
    .rst                   (rst),
    .test_mode             (test_mode),
    .cfg_format            (cfg_format),
    .cfg_sao_ahead         (cfg_sao_ahead),
    .cfg_bit_depth         (cfg_bit_depth),
    .beat_valid            (beat_valid),
    .beat_ready            (beat_ready),
    .beat_data             (beat_data),
    .beat_second           (beat_second),
    .beat_chroma           (beat_chroma),
    .beat_x                (beat_x),
    .beat_start            (beat_start),
    .beat_segment          (beat_segment),
    .beat_last             (beat_last),
    .beat_end              (beat_end),
    .beat_prime            (beat_prime),
    .beat_band_last        (beat_band_last),
    .beat_record           (beat_record),
    .lb_luma0_enable       (lb_luma0_enable),
    .lb_luma1_enable       (lb_luma1_enable),
    .lb_luma2_enable       (lb_luma2_enable),
    .lb_chroma0_enable     (lb_chroma0_enable),
    .lb_chroma1_enable     (lb_chroma1_enable),
    .lb_luma0_write        (lb_luma0_write),
    .lb_luma1_write        (lb_luma1_write),
    .lb_luma2_write        (lb_luma2_write),
    .lb_chroma0_write      (lb_chroma0_write),
    .lb_chroma1_write      (lb_chroma1_write),
    .lb_luma0_address      (lb_luma0_address),
    .lb_luma1_address      (lb_luma1_address),
    .lb_luma2_address      (lb_luma2_address),
    .lb_chroma0_address    (lb_chroma0_address),
    .lb_chroma1_address    (lb_chroma1_address),
    .lb_luma0_write_data   (lb_luma0_write_data),
    .lb_luma1_write_data   (lb_luma1_write_data),
    .lb_luma2_write_data   (lb_luma2_write_data),
    .lb_chroma0_write_data (lb_chroma0_write_data),
    .lb_chroma1_write_data (lb_chroma1_write_data),
    .lb_luma0_read_data    (lb_luma0_read_data),
    .lb_luma1_read_data    (lb_luma1_read_data),
    .lb_luma2_read_data    (lb_luma2_read_data),
    .lb_chroma0_read_data  (lb_chroma0_read_data),
    .lb_chroma1_read_data  (lb_chroma1_read_data),
    .col_valid             (col_valid),
    .col_ready             (col_ready),
    .col_chroma            (col_chroma),
    .col_data              (col_data),
    .col_x                 (col_x),
    .col_first             (col_first),
    .col_last              (col_last),
    .col_segment           (col_segment),
    .col_band_last         (col_band_last)
  );

  magway_sram_lb u_lb_luma0 (
    .clk        (clk),
    .enable     (lb_luma0_enable),
    .write      (lb_luma0_write),
    .address    (lb_luma0_address),
    .write_data (lb_luma0_write_data),
    .read_data  (lb_luma0_read_data)
  );

  magway_sram_lb u_lb_luma1 (
    .clk        (clk),
    .enable     (lb_luma1_enable),
    .write      (lb_luma1_write),
    .address    (lb_luma1_address),
    .write_data (lb_luma1_write_data),
    .read_data  (lb_luma1_read_data)
  );

  magway_sram_lb u_lb_luma2 (
    .clk        (clk),
    .enable     (lb_luma2_enable),
    .write      (lb_luma2_write),
    .address    (lb_luma2_address),
    .write_data (lb_luma2_write_data),
    .read_data  (lb_luma2_read_data)
  );

  magway_sram_lb u_lb_chroma0 (
    .clk        (clk),
    .enable     (lb_chroma0_enable),
    .write      (lb_chroma0_write),
    .address    (lb_chroma0_address),
    .write_data (lb_chroma0_write_data),
    .read_data  (lb_chroma0_read_data)
  );

  magway_sram_lb u_lb_chroma1 (
    .clk        (clk),
    .enable     (lb_chroma1_enable),
    .write      (lb_chroma1_write),
    .address    (lb_chroma1_address),
    .write_data (lb_chroma1_write_data),
    .read_data  (lb_chroma1_read_data)
  );

  // ==========================================================================
  // Column delay
  // ==========================================================================

  // The classifier reads each column as the column delay takes it, so either
  // of them can hold the line buffer.
  logic         classifier_ready;
  logic [127:0] col_params;

  logic         window_col_valid;
  logic         window_col_ready;
  logic         window_col_chroma;
  logic [255:0] window_col_data;
  logic [11:0]  window_col_x;
  logic         window_col_first;
  logic         window_col_last;
  logic         window_col_segment;
  logic [127:0] window_col_params;
  logic         window_col_band_last;

  magway_column_delay u_column_delay (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .in_valid      (col_valid),
    .in_ready      (col_ready),
    .in_chroma     (col_chroma),
    .in_data       (col_data),
    .in_first      (col_first),
    .in_last       (col_last),
    .in_segment    (col_segment),
    .in_band_last  (col_band_last),
    .tap_ready     (classifier_ready),
    .in_params     (col_params),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .record_data   (record_data),
    .out_valid     (window_col_valid),
    .out_ready     (window_col_ready),
    .out_chroma    (window_col_chroma),
    .out_data      (window_col_data),
    .out_x         (window_col_x),
    .out_first     (window_col_first),
    .out_last      (window_col_last),
    .out_segment   (window_col_segment),
    .out_params    (window_col_params),
    .out_band_last (window_col_band_last)
  );

  // ==========================================================================
  // Classifier and coefficients
  // ==========================================================================

  logic         grp_valid;
  logic         grp_ready;
  logic [261:0] grp_data;
  logic         coef_sram_enable;
  logic         coef_sram_write;
  logic [7:0]   coef_sram_address;
  logic [127:0] coef_sram_write_data;
  logic [127:0] coef_sram_read_data;

  magway_classifier #(
    .LANES (LANES)
  ) u_classifier (
    .clk                  (clk),
    .rst                  (rst),
    .test_mode            (test_mode),
    .cfg_format           (cfg_format),
    .cfg_bit_depth        (cfg_bit_depth),
    .cfg_width            (cfg_width),
    .col_valid            (col_valid),
    .col_ready            (classifier_ready),
    .col_delay_ready      (col_ready),
    .col_chroma           (col_chroma),
    .col_data             (col_data),
    .col_x                (col_x),
    .col_first            (col_first),
    .col_segment          (col_segment),
    .col_params           (col_params),
    .grp_valid            (grp_valid),
    .grp_ready            (grp_ready),
    .grp_data             (grp_data),
    .coef_write           (coef_write),
    .coef_write_address   (coef_write_address),
    .coef_write_data      (coef_write_data),
    .coef_sram_enable     (coef_sram_enable),
    .coef_sram_write      (coef_sram_write),
    .coef_sram_address    (coef_sram_address),
    .coef_sram_write_data (coef_sram_write_data),
    .coef_sram_read_data  (coef_sram_read_data)
  );

  magway_sram_coef u_coef (
    .clk        (clk),
    .enable     (coef_sram_enable),
    .write      (coef_sram_write),
    .address    (coef_sram_address),
    .write_data (coef_sram_write_data),
    .read_data  (coef_sram_read_data)
  );

  // ==========================================================================
  // Window and lanes
  // ==========================================================================

  logic                credit_available;
  logic                issue;
  logic                result_valid;
  logic [12*LANES-1:0] result_sample;
  logic [LANES-1:0]    result_lane_valid;
  logic [1:0]          result_component;
  logic [2:0]          result_row;
  logic [10:0]         result_column;
  logic                result_end;

  magway_window #(
    .LANES (LANES)
  ) u_window (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .cfg_format        (cfg_format),
    .cfg_bit_depth     (cfg_bit_depth),
    .cfg_ctu_log2      (cfg_ctu_log2),
    .cfg_width         (cfg_width),
    .col_valid         (window_col_valid),
    .col_ready         (window_col_ready),
    .col_chroma        (window_col_chroma),
    .col_data          (window_col_data),
    .col_x             (window_col_x),
    .col_first         (window_col_first),
    .col_last          (window_col_last),
    .col_segment       (window_col_segment),
    .col_params        (window_col_params),
    .col_band_last     (window_col_band_last),
    .grp_valid         (grp_valid),
    .grp_ready         (grp_ready),
    .grp_data          (grp_data),
    .credit_available  (credit_available),
    .issue             (issue),
    .result_valid      (result_valid),
    .result_sample     (result_sample),
    .result_lane_valid (result_lane_valid),
    .result_component  (result_component),
    .result_row        (result_row),
    .result_column     (result_column),
    .result_end        (result_end)
  );

  // ==========================================================================
  // East port
  // ==========================================================================

  magway_output #(
    .LANES (LANES)
  ) u_output (
    .clk               (clk),
    .rst_port          (rst_port),
    .pix_out_credit    (pix_out_credit),
    .pix_out_ack       (pix_out_ack),
    .pix_out_active    (pix_out_active),
    .pix_out_valid     (pix_out_valid),
    .pix_out_data      (pix_out_data),
    .issue             (issue),
    .credit_available  (credit_available),
    .result_valid      (result_valid),
    .result_sample     (result_sample),
    .result_lane_valid (result_lane_valid),
    .result_component  (result_component),
    .result_row        (result_row),
    .result_column     (result_column),
    .result_end        (result_end),
    .picture_done      (picture_done)
  );

endmodule
