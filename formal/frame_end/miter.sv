module frame_end_miter (
  input         core_clk,
  input         scan_clk,
  input         rst_n,
  input         test_mode,
  input         scan_enable,
  input  [31:0] s_axis_tdata,
  input         s_axis_tvalid,
  input  [2:0]  s_axis_tuser,
  input         s_axis_tlast,
  input  [19:0] even_result,
  input  [19:0] odd_result,
  input         frame_uses_gains,
  input         fit_done,
  input  [15:0] fit_frame_number,
  input  [1:0]  fit_outcome,
  input  [9:0]  fit_tissue_count,
  input  [9:0]  fit_anechoic_count,
  input  [4:0]  fit_pivot_index
);

  wire [323:0] original;
  wire [323:0] mutant;

  gold u_original (
    .core_clk (core_clk), .scan_clk (scan_clk), .rst_n (rst_n), .test_mode (test_mode),
    .scan_enable (scan_enable), .s_axis_tdata (s_axis_tdata), .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser (s_axis_tuser), .s_axis_tlast (s_axis_tlast), .even_result (even_result),
    .odd_result (odd_result), .frame_uses_gains (frame_uses_gains), .fit_done (fit_done),
    .fit_frame_number (fit_frame_number), .fit_outcome (fit_outcome), .fit_tissue_count (fit_tissue_count),
    .fit_anechoic_count (fit_anechoic_count), .fit_pivot_index (fit_pivot_index),
    .m_axis_tdata (original[47:0]), .m_axis_tvalid (original[48]), .m_axis_tuser (original[51:49]),
    .m_axis_tlast (original[52]), .input_stage_outputs (original[323:53])
  );

  gate u_mutant (
    .core_clk (core_clk), .scan_clk (scan_clk), .rst_n (rst_n), .test_mode (test_mode),
    .scan_enable (scan_enable), .s_axis_tdata (s_axis_tdata), .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser (s_axis_tuser), .s_axis_tlast (s_axis_tlast), .even_result (even_result),
    .odd_result (odd_result), .frame_uses_gains (frame_uses_gains), .fit_done (fit_done),
    .fit_frame_number (fit_frame_number), .fit_outcome (fit_outcome), .fit_tissue_count (fit_tissue_count),
    .fit_anechoic_count (fit_anechoic_count), .fit_pivot_index (fit_pivot_index),
    .m_axis_tdata (mutant[47:0]), .m_axis_tvalid (mutant[48]), .m_axis_tuser (mutant[51:49]),
    .m_axis_tlast (mutant[52]), .input_stage_outputs (mutant[323:53])
  );

  // core_clk toggles on every step of the global clock
  reg core_clk_last = 1'b0;
  always @($global_clock)
    core_clk_last <= core_clk;
  always @*
    assume (core_clk != core_clk_last);

  // test_mode is static
  reg test_mode_last;
  always @($global_clock)
    test_mode_last <= test_mode;
  always @*
    if (!$initstate)
      assume (test_mode == test_mode_last);

  always @*
    assert (original == mutant);

endmodule
