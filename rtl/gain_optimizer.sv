module gain_optimizer
  import gain_optimizer_pkg::*;
#(
  parameter int DEPTH_KNOTS = 12
) (
  input  logic        core_clk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_enable,
  // scan_in is connected when the chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic [47:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic [2:0]  m_axis_tuser,
  output logic        m_axis_tlast
);

  logic          clk;
  logic          fit_clk;
  logic          fit_phase;
  logic          fit_idle;
  logic          reset_n;
  logic          test_enable;

  logic          classify_frame_start;
  logic          classify_line_start;
  logic          classify_in_line;
  logic          classify_stats_swap;
  logic [8:0]    current_beat;
  logic [7:0]    current_line;
  logic [4:0]    opening_depth_rows;
  logic [5:0]    opening_tile_columns;

  logic          beat_valid;
  logic [31:0]   beat_samples;
  logic [31:0]   statistics_samples;
  logic          beat_frame_start;
  logic          beat_line_start;
  logic          beat_last;
  logic [8:0]    beat_index;
  logic [7:0]    beat_line;
  logic          frame_end;

  frame_config_t frame_config;
  logic [15:0]   frame_number;
  logic [8:0]    frame_lines;
  logic          frame_complete;
  logic          frame_short_line;
  logic          frame_long_line;
  logic          frame_tlast_error;

  logic          counts_clear;
  logic [15:0]   stray_count;
  logic [7:0]    cut_count;
  logic [7:0]    rejected_count;
  logic [7:0]    committed_count;

  logic [20:0]   even_sum;
  logic [36:0]   even_squares;
  logic [20:0]   odd_sum;
  logic [36:0]   odd_squares;

  logic          stats_read_request;
  logic          stats_write_request;
  logic          stats_access_set;
  logic          stats_access_bank;
  logic [7:0]    stats_access_address;
  logic [63:0]   stats_write_data;
  logic          stats_data_set;
  logic          stats_data_bank;
  logic [63:0]   stats_read_data;
  logic          fill_set;

  logic          start_toggle;
  frame_config_t fit_config;
  logic [15:0]   fit_frame_number;
  logic          stats_read;
  logic [7:0]    stats_address;
  logic [127:0]  stats_data;
  logic          table_write;
  logic          table_lateral;
  logic [7:0]    table_address;
  logic [63:0]   table_data;
  logic          done_toggle;
  logic [1:0]    outcome;
  logic [9:0]    tissue_count;
  logic [9:0]    anechoic_count;
  logic [4:0]    pivot_index;
  logic [15:0]   done_frame_number;
  logic [4:0]    done_td;
  logic [5:0]    done_tc;
  logic          fit_done;

  logic [15:0]   depth_gain_even;
  logic [15:0]   depth_gain_odd;
  logic [15:0]   line_gain;
  logic          frame_uses_gains;
  logic [19:0]   even_result;
  logic [19:0]   odd_result;

  assign scan_out = '0;

  clock_reset u_clock_reset (
    .core_clk    (core_clk),
    .scan_clk    (scan_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .fit_idle    (fit_idle),
    .clk         (clk),
    .fit_clk     (fit_clk),
    .fit_phase   (fit_phase),
    .reset_n     (reset_n),
    .test_enable (test_enable)
  );

  input_stage u_input_stage (
    .clk                  (clk),
    .reset_n              (reset_n),
    .test_enable          (test_enable),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tlast         (s_axis_tlast),
    .classify_frame_start (classify_frame_start),
    .classify_line_start  (classify_line_start),
    .classify_in_line     (classify_in_line),
    .classify_stats_swap  (classify_stats_swap),
    .current_beat         (current_beat),
    .current_line         (current_line),
    .opening_depth_rows   (opening_depth_rows),
    .opening_tile_columns (opening_tile_columns),
    .beat_valid           (beat_valid),
    .beat_samples         (beat_samples),
    .statistics_samples   (statistics_samples),
    .beat_frame_start     (beat_frame_start),
    .beat_line_start      (beat_line_start),
    .beat_last            (beat_last),
    .beat_index           (beat_index),
    .beat_line            (beat_line),
    .frame_end            (frame_end),
    .frame_config         (frame_config),
    .frame_number         (frame_number),
    .frame_lines          (frame_lines),
    .frame_complete       (frame_complete),
    .frame_short_line     (frame_short_line),
    .frame_long_line      (frame_long_line),
    .frame_tlast_error    (frame_tlast_error),
    .counts_clear         (counts_clear),
    .stray_count          (stray_count),
    .cut_count            (cut_count),
    .rejected_count       (rejected_count),
    .committed_count      (committed_count)
  );

  square_lane u_square_lane0 (
    .clk             (clk),
    .reset_n         (reset_n),
    .sample_valid    (beat_valid),
    .segment_first   (beat_index[4:0] == 5'd0),
    .sample          (statistics_samples[15:0]),
    .segment_sum     (even_sum),
    .segment_squares (even_squares)
  );

  square_lane u_square_lane1 (
    .clk             (clk),
    .reset_n         (reset_n),
    .sample_valid    (beat_valid),
    .segment_first   (beat_index[4:0] == 5'd0),
    .sample          (statistics_samples[31:16]),
    .segment_sum     (odd_sum),
    .segment_squares (odd_squares)
  );

  tile_writer u_tile_writer (
    .clk            (clk),
    .reset_n        (reset_n),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_line      (beat_line),
    .fill_set       (fill_set),
    .even_sum       (even_sum),
    .even_squares   (even_squares),
    .odd_sum        (odd_sum),
    .odd_squares    (odd_squares),
    .read_request   (stats_read_request),
    .write_request  (stats_write_request),
    .access_set     (stats_access_set),
    .access_bank    (stats_access_bank),
    .access_address (stats_access_address),
    .write_data     (stats_write_data),
    .data_set       (stats_data_set),
    .data_bank      (stats_data_bank),
    .read_data      (stats_read_data)
  );

  stats_banks u_stats_banks (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .fit_phase        (fit_phase),
    .read_request     (stats_read_request),
    .write_request    (stats_write_request),
    .access_set       (stats_access_set),
    .access_bank      (stats_access_bank),
    .access_address   (stats_access_address),
    .write_data       (stats_write_data),
    .data_set         (stats_data_set),
    .data_bank        (stats_data_bank),
    .read_data        (stats_read_data),
    .fill_set         (fill_set),
    .stats_swap       (classify_stats_swap),
    .frame_config     (frame_config),
    .frame_number     (frame_number),
    .fit_read         (stats_read),
    .fit_address      (stats_address),
    .fit_data         (stats_data),
    .start_toggle     (start_toggle),
    .fit_config       (fit_config),
    .fit_frame_number (fit_frame_number)
  );

  fit_domain #(
    .DEPTH_KNOTS (DEPTH_KNOTS)
  ) u_fit_domain (
    .clk               (fit_clk),
    .reset_n           (reset_n),
    .test_enable       (test_enable),
    .start_toggle      (start_toggle),
    .td                (fit_config.depth_rows),
    .tc                (fit_config.tile_columns),
    .noise_floor       (fit_config.noise_floor),
    .speckle_low       (fit_config.speckle_low),
    .speckle_high      (fit_config.speckle_high),
    .lambda            (fit_config.lambda),
    .min_tissue        (fit_config.min_tissue),
    .target            (fit_config.target),
    .frame_number      (fit_frame_number),
    .stats_read        (stats_read),
    .stats_address     (stats_address),
    .stats_data        (stats_data),
    .table_write       (table_write),
    .table_lateral     (table_lateral),
    .table_address     (table_address),
    .table_data        (table_data),
    .fit_idle          (fit_idle),
    .done_toggle       (done_toggle),
    .outcome           (outcome),
    .tissue_count      (tissue_count),
    .anechoic_count    (anechoic_count),
    .pivot_index       (pivot_index),
    .done_frame_number (done_frame_number),
    .done_td           (done_td),
    .done_tc           (done_tc)
  );

  gain_tables u_gain_tables (
    .clk                  (clk),
    .reset_n              (reset_n),
    .test_enable          (test_enable),
    .fit_phase            (fit_phase),
    .classify_frame_start (classify_frame_start),
    .classify_line_start  (classify_line_start),
    .classify_in_line     (classify_in_line),
    .current_beat         (current_beat),
    .current_line         (current_line),
    .opening_depth_rows   (opening_depth_rows),
    .opening_tile_columns (opening_tile_columns),
    .depth_gain_even      (depth_gain_even),
    .depth_gain_odd       (depth_gain_odd),
    .line_gain            (line_gain),
    .frame_uses_gains     (frame_uses_gains),
    .table_write          (table_write),
    .table_lateral        (table_lateral),
    .table_address        (table_address),
    .table_data           (table_data),
    .done_toggle          (done_toggle),
    .done_outcome         (outcome),
    .done_depth_rows      (done_td),
    .done_tile_columns    (done_tc),
    .fit_done             (fit_done)
  );

  apply_lane u_apply_lane0 (
    .clk        (clk),
    .reset_n    (reset_n),
    .sample     (beat_samples[15:0]),
    .depth_gain (depth_gain_even),
    .line_gain  (line_gain),
    .result     (even_result)
  );

  apply_lane u_apply_lane1 (
    .clk        (clk),
    .reset_n    (reset_n),
    .sample     (beat_samples[31:16]),
    .depth_gain (depth_gain_odd),
    .line_gain  (line_gain),
    .result     (odd_result)
  );

  output_stage u_output_stage (
    .clk                (clk),
    .reset_n            (reset_n),
    .test_enable        (test_enable),
    .beat_valid         (beat_valid),
    .beat_frame_start   (beat_frame_start),
    .beat_line_start    (beat_line_start),
    .beat_last          (beat_last),
    .frame_end          (frame_end),
    .stats_swap         (classify_stats_swap),
    .even_result        (even_result),
    .odd_result         (odd_result),
    .frame_number       (frame_number),
    .frame_lines        (frame_lines),
    .frame_complete     (frame_complete),
    .frame_short_line   (frame_short_line),
    .frame_long_line    (frame_long_line),
    .frame_tlast_error  (frame_tlast_error),
    .frame_uses_gains   (frame_uses_gains),
    .stray_count        (stray_count),
    .cut_count          (cut_count),
    .rejected_count     (rejected_count),
    .committed_count    (committed_count),
    .counts_clear       (counts_clear),
    .fit_done           (fit_done),
    .fit_frame_number   (done_frame_number),
    .fit_outcome        (outcome),
    .fit_tissue_count   (tissue_count),
    .fit_anechoic_count (anechoic_count),
    .fit_pivot_index    (pivot_index),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tuser       (m_axis_tuser),
    .m_axis_tlast       (m_axis_tlast)
  );

endmodule
