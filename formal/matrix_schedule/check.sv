module matrix_schedule_check (
  input  clk,
  input  reset_n,
  input  test_enable,
  input  start_toggle,
  input  [4:0] depth_rows,
  input  [5:0] tile_columns,
  input  [15:0] lambda,
  input  [9:0] min_tissue,
  input  [15:0] target,
  input  segment_done,
  input  [9:0] tissue_total,
  input  [24:0] tissue_sum,
  input  [31:0] mask_row_a,
  input  [31:0] mask_row_b,
  input  [5:0] row_count_a,
  input  [5:0] row_count_b,
  input  [20:0] row_sum_a,
  input  [19:0] column_sum,
  input  [4:0] column_count,
  input  [15:0] reciprocal,
  input  [511:0] reciprocals,
  input  square_active,
  input  [24:0] square_operand,
  input  [59:0] product,
  input  free_pivot_low,
  input  free_division_finished,
  input  free_map_ready,
  input  [79:0] free_row_knot,
  input  [64:0] free_first_row,
  input  [16:0] free_knot_step,
  input  [31:0] free_level1_data,
  input  [15:0] free_mean
);

  wire fit_start;
  wire segment_start;
  wire [15:0] row_a_select;
  wire [15:0] row_b_select;
  wire [31:0] slot_select;
  wire [31:0] operand_a;
  wire [31:0] operand_b;
  wire depth_valid;
  wire [15:0] depth_gain;
  wire column_valid;
  wire [25:0] column_level;
  wire [4:0] column_slot;
  wire idle;
  wire done_toggle;
  wire [1:0] outcome;
  wire [4:0] pivot_index;
  wire [11:0] matrix_rows;
  wire [11:0] matrix_columns;
  wire [11:0] matrix_row_select;
  wire [11:0] matrix_column_select;

  gold u_engine (
    .clk (clk),
    .reset_n (reset_n),
    .test_enable (test_enable),
    .start_toggle (start_toggle),
    .depth_rows (depth_rows),
    .tile_columns (tile_columns),
    .lambda (lambda),
    .min_tissue (min_tissue),
    .target (target),
    .segment_done (segment_done),
    .tissue_total (tissue_total),
    .tissue_sum (tissue_sum),
    .mask_row_a (mask_row_a),
    .mask_row_b (mask_row_b),
    .row_count_a (row_count_a),
    .row_count_b (row_count_b),
    .row_sum_a (row_sum_a),
    .column_sum (column_sum),
    .column_count (column_count),
    .reciprocal (reciprocal),
    .reciprocals (reciprocals),
    .square_active (square_active),
    .square_operand (square_operand),
    .product (product),
    .free_pivot_low (free_pivot_low),
    .free_division_finished (free_division_finished),
    .free_map_ready (free_map_ready),
    .free_row_knot (free_row_knot),
    .free_first_row (free_first_row),
    .free_knot_step (free_knot_step),
    .free_level1_data (free_level1_data),
    .free_mean (free_mean),
    .fit_start (fit_start),
    .segment_start (segment_start),
    .row_a_select (row_a_select),
    .row_b_select (row_b_select),
    .slot_select (slot_select),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .depth_valid (depth_valid),
    .depth_gain (depth_gain),
    .column_valid (column_valid),
    .column_level (column_level),
    .column_slot (column_slot),
    .idle (idle),
    .done_toggle (done_toggle),
    .outcome (outcome),
    .pivot_index (pivot_index),
    .matrix_rows (matrix_rows),
    .matrix_columns (matrix_columns),
    .matrix_row_select (matrix_row_select),
    .matrix_column_select (matrix_column_select)
  );

  // word (2, 2) is never selected for a read in a cycle that writes it
  always @*
    assert (!(matrix_rows[2] && matrix_columns[2] && matrix_row_select[2] && matrix_column_select[2]));

endmodule
