module table_writer_miter (
  input         clk,
  input         reset_n,
  input         fit_start,
  input  [5:0]  tile_columns,
  input         depth_valid,
  input  [15:0] depth_gain,
  input         column_valid,
  input  [25:0] column_level,
  input  [4:0]  column_slot
);

  wire [73:0] original;
  wire [73:0] mutant;

  gold u_original (
    .clk (clk), .reset_n (reset_n), .fit_start (fit_start), .tile_columns (tile_columns),
    .depth_valid (depth_valid), .depth_gain (depth_gain), .column_valid (column_valid),
    .column_level (column_level), .column_slot (column_slot), .table_write (original[73]),
    .table_lateral (original[72]), .table_address (original[71:64]), .table_data (original[63:0])
  );

  gate u_mutant (
    .clk (clk), .reset_n (reset_n), .fit_start (fit_start), .tile_columns (tile_columns),
    .depth_valid (depth_valid), .depth_gain (depth_gain), .column_valid (column_valid),
    .column_level (column_level), .column_slot (column_slot), .table_write (mutant[73]),
    .table_lateral (mutant[72]), .table_address (mutant[71:64]), .table_data (mutant[63:0])
  );

  // write controls always agree, and the data whenever it is written
  always @* begin
    assert (original[73:64] == mutant[73:64]);
    if (original[73])
      assert (original[63:0] == mutant[63:0]);
  end

endmodule
