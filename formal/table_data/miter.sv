module table_data_miter (
  input         core_clk,
  input         scan_clk,
  input         rst_n,
  input         test_mode,
  input         scan_enable,
  input         table_write,
  input         table_lateral,
  input  [7:0]  table_address,
  input  [63:0] table_data_original,
  input  [63:0] table_data_mutant,
  input         done_toggle,
  input  [1:0]  done_outcome,
  input  [4:0]  done_depth_rows,
  input  [5:0]  done_tile_columns,
  input         classify_frame_start,
  input         classify_line_start,
  input         classify_in_line,
  input  [8:0]  current_beat,
  input  [7:0]  current_line,
  input  [4:0]  opening_depth_rows,
  input  [5:0]  opening_tile_columns,
  input  [63:0] depth0_read_data,
  input  [63:0] depth1_read_data,
  input  [15:0] lateral0_read_data,
  input  [15:0] lateral1_read_data
);

  // gains and fit done, then the pins of the four SRAMs
  wire [259:0] original;
  wire [259:0] mutant;

  gold u_original (
    .core_clk (core_clk), .scan_clk (scan_clk), .rst_n (rst_n), .test_mode (test_mode),
    .scan_enable (scan_enable), .table_write (table_write), .table_lateral (table_lateral),
    .table_address (table_address), .table_data (table_data_original), .done_toggle (done_toggle),
    .done_outcome (done_outcome), .done_depth_rows (done_depth_rows), .done_tile_columns (done_tile_columns),
    .classify_frame_start (classify_frame_start), .classify_line_start (classify_line_start),
    .classify_in_line (classify_in_line), .current_beat (current_beat), .current_line (current_line),
    .opening_depth_rows (opening_depth_rows), .opening_tile_columns (opening_tile_columns),
    .depth0_read_data (depth0_read_data), .depth1_read_data (depth1_read_data),
    .lateral0_read_data (lateral0_read_data), .lateral1_read_data (lateral1_read_data),
    .depth_gain_even (original[15:0]), .depth_gain_odd (original[31:16]), .line_gain (original[47:32]),
    .frame_uses_gains (original[48]), .fit_done (original[49]),
    .depth0_enable (original[60]), .depth0_write (original[61]), .depth0_address (original[69:62]),
    .depth0_write_data (original[133:70]),
    .depth1_enable (original[134]), .depth1_write (original[135]), .depth1_address (original[143:136]),
    .depth1_write_data (original[207:144]),
    .lateral0_enable (original[208]), .lateral0_write (original[209]), .lateral0_address (original[217:210]),
    .lateral0_write_data (original[233:218]),
    .lateral1_enable (original[234]), .lateral1_write (original[235]), .lateral1_address (original[243:236]),
    .lateral1_write_data (original[259:244])
  );

  gold u_mutant (
    .core_clk (core_clk), .scan_clk (scan_clk), .rst_n (rst_n), .test_mode (test_mode),
    .scan_enable (scan_enable), .table_write (table_write), .table_lateral (table_lateral),
    .table_address (table_address), .table_data (table_data_mutant), .done_toggle (done_toggle),
    .done_outcome (done_outcome), .done_depth_rows (done_depth_rows), .done_tile_columns (done_tile_columns),
    .classify_frame_start (classify_frame_start), .classify_line_start (classify_line_start),
    .classify_in_line (classify_in_line), .current_beat (current_beat), .current_line (current_line),
    .opening_depth_rows (opening_depth_rows), .opening_tile_columns (opening_tile_columns),
    .depth0_read_data (depth0_read_data), .depth1_read_data (depth1_read_data),
    .lateral0_read_data (lateral0_read_data), .lateral1_read_data (lateral1_read_data),
    .depth_gain_even (mutant[15:0]), .depth_gain_odd (mutant[31:16]), .line_gain (mutant[47:32]),
    .frame_uses_gains (mutant[48]), .fit_done (mutant[49]),
    .depth0_enable (mutant[60]), .depth0_write (mutant[61]), .depth0_address (mutant[69:62]),
    .depth0_write_data (mutant[133:70]),
    .depth1_enable (mutant[134]), .depth1_write (mutant[135]), .depth1_address (mutant[143:136]),
    .depth1_write_data (mutant[207:144]),
    .lateral0_enable (mutant[208]), .lateral0_write (mutant[209]), .lateral0_address (mutant[217:210]),
    .lateral0_write_data (mutant[233:218]),
    .lateral1_enable (mutant[234]), .lateral1_write (mutant[235]), .lateral1_address (mutant[243:236]),
    .lateral1_write_data (mutant[259:244])
  );

  // core_clk toggles on every step of the global clock
  reg core_clk_last = 1'b0;
  always @($global_clock)
    core_clk_last <= core_clk;
  always @*
    assume (core_clk != core_clk_last);

  // Functional mode only. In shift, test_mode holds reset_n high, so a lost reset has no effect there.
  always @*
    assume (!test_mode && !scan_enable);

`ifndef DATA_WITHOUT_WRITE
  // the table writer proof: the two writers' data agree whenever table_write is high
  always @*
    if (table_write)
      assume (table_data_original == table_data_mutant);
`endif

  always @*
    assert ({original[259:60], original[49:0]} == {mutant[259:60], mutant[49:0]});

endmodule
