module divider_start_miter (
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
  input  [31:0] free_quotient,
  input  free_pivot_low,
  input  free_divider_run,
  input  free_map_ready,
  input  [79:0] free_row_knot,
  input  [64:0] free_first_row,
  input  [255:0] free_row_weight,
  input  [31:0] free_level1_data,
  input  [15:0] free_mean,
  input  [16:0] free_knot_step,
  input  [31:0] free_matrix_data,
  input  [31:0] free_level0_data,
  input  [31:0] free_level2_data
);

  wire original_fit_start;
  wire original_segment_start;
  wire [15:0] original_row_a_select;
  wire [15:0] original_row_b_select;
  wire [31:0] original_slot_select;
  wire [31:0] original_operand_a;
  wire [31:0] original_operand_b;
  wire original_depth_valid;
  wire [15:0] original_depth_gain;
  wire original_column_valid;
  wire [25:0] original_column_level;
  wire [4:0] original_column_slot;
  wire original_idle;
  wire original_done_toggle;
  wire [1:0] original_outcome;
  wire [4:0] original_pivot_index;
  wire [16:0] original_knot_step;
  wire original_map_start;
  wire [24:0] original_inverse_total;
  wire [94:0] original_op;
  wire [1:0] original_running_job;
  wire original_division_finished;
  wire [31:0] original_result;
  wire original_product_pivot;
  wire original_divider_start;
  wire [1:0] original_divider_job;
  wire [31:0] original_divisor;
  wire original_store_mean;
  wire [11:0] original_matrix_rows;
  wire [11:0] original_matrix_columns;
  wire [11:0] original_matrix_row_select;
  wire [11:0] original_matrix_column_select;
  wire [15:0] original_level0_words;
  wire [11:0] original_level1_words;
  wire [11:0] original_level2_words;
  wire [15:0] original_index_select;
  wire [11:0] original_level1_read;
  wire [11:0] original_base_index_select;

  wire mutant_fit_start;
  wire mutant_segment_start;
  wire [15:0] mutant_row_a_select;
  wire [15:0] mutant_row_b_select;
  wire [31:0] mutant_slot_select;
  wire [31:0] mutant_operand_a;
  wire [31:0] mutant_operand_b;
  wire mutant_depth_valid;
  wire [15:0] mutant_depth_gain;
  wire mutant_column_valid;
  wire [25:0] mutant_column_level;
  wire [4:0] mutant_column_slot;
  wire mutant_idle;
  wire mutant_done_toggle;
  wire [1:0] mutant_outcome;
  wire [4:0] mutant_pivot_index;
  wire [16:0] mutant_knot_step;
  wire mutant_map_start;
  wire [24:0] mutant_inverse_total;
  wire [94:0] mutant_op;
  wire [1:0] mutant_running_job;
  wire mutant_division_finished;
  wire [31:0] mutant_result;
  wire mutant_product_pivot;
  wire mutant_divider_start;
  wire [1:0] mutant_divider_job;
  wire [31:0] mutant_divisor;
  wire mutant_store_mean;
  wire [11:0] mutant_matrix_rows;
  wire [11:0] mutant_matrix_columns;
  wire [11:0] mutant_matrix_row_select;
  wire [11:0] mutant_matrix_column_select;
  wire [15:0] mutant_level0_words;
  wire [11:0] mutant_level1_words;
  wire [11:0] mutant_level2_words;
  wire [15:0] mutant_index_select;
  wire [11:0] mutant_level1_read;
  wire [11:0] mutant_base_index_select;

  gold u_original (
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
    .free_quotient (free_quotient),
    .free_pivot_low (free_pivot_low),
    .free_divider_run (free_divider_run),
    .free_map_ready (free_map_ready),
    .free_row_knot (free_row_knot),
    .free_first_row (free_first_row),
    .free_row_weight (free_row_weight),
    .free_level1_data (free_level1_data),
    .free_mean (free_mean),
    .free_knot_step (free_knot_step),
    .free_matrix_data (free_matrix_data),
    .free_level0_data (free_level0_data),
    .free_level2_data (free_level2_data),
    .fit_start (original_fit_start),
    .segment_start (original_segment_start),
    .row_a_select (original_row_a_select),
    .row_b_select (original_row_b_select),
    .slot_select (original_slot_select),
    .operand_a (original_operand_a),
    .operand_b (original_operand_b),
    .depth_valid (original_depth_valid),
    .depth_gain (original_depth_gain),
    .column_valid (original_column_valid),
    .column_level (original_column_level),
    .column_slot (original_column_slot),
    .idle (original_idle),
    .done_toggle (original_done_toggle),
    .outcome (original_outcome),
    .pivot_index (original_pivot_index),
    .knot_step (original_knot_step),
    .map_start (original_map_start),
    .inverse_total (original_inverse_total),
    .op (original_op),
    .running_job (original_running_job),
    .division_finished (original_division_finished),
    .result (original_result),
    .product_pivot (original_product_pivot),
    .divider_start (original_divider_start),
    .divider_job (original_divider_job),
    .divisor (original_divisor),
    .store_mean (original_store_mean),
    .matrix_rows (original_matrix_rows),
    .matrix_columns (original_matrix_columns),
    .matrix_row_select (original_matrix_row_select),
    .matrix_column_select (original_matrix_column_select),
    .level0_words (original_level0_words),
    .level1_words (original_level1_words),
    .level2_words (original_level2_words),
    .index_select (original_index_select),
    .level1_read (original_level1_read),
    .base_index_select (original_base_index_select)
  );

  gate u_mutant (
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
    .free_quotient (free_quotient),
    .free_pivot_low (free_pivot_low),
    .free_divider_run (free_divider_run),
    .free_map_ready (free_map_ready),
    .free_row_knot (free_row_knot),
    .free_first_row (free_first_row),
    .free_row_weight (free_row_weight),
    .free_level1_data (free_level1_data),
    .free_mean (free_mean),
    .free_knot_step (free_knot_step),
    .free_matrix_data (free_matrix_data),
    .free_level0_data (free_level0_data),
    .free_level2_data (free_level2_data),
    .fit_start (mutant_fit_start),
    .segment_start (mutant_segment_start),
    .row_a_select (mutant_row_a_select),
    .row_b_select (mutant_row_b_select),
    .slot_select (mutant_slot_select),
    .operand_a (mutant_operand_a),
    .operand_b (mutant_operand_b),
    .depth_valid (mutant_depth_valid),
    .depth_gain (mutant_depth_gain),
    .column_valid (mutant_column_valid),
    .column_level (mutant_column_level),
    .column_slot (mutant_column_slot),
    .idle (mutant_idle),
    .done_toggle (mutant_done_toggle),
    .outcome (mutant_outcome),
    .pivot_index (mutant_pivot_index),
    .knot_step (mutant_knot_step),
    .map_start (mutant_map_start),
    .inverse_total (mutant_inverse_total),
    .op (mutant_op),
    .running_job (mutant_running_job),
    .division_finished (mutant_division_finished),
    .result (mutant_result),
    .product_pivot (mutant_product_pivot),
    .divider_start (mutant_divider_start),
    .divider_job (mutant_divider_job),
    .divisor (mutant_divisor),
    .store_mean (mutant_store_mean),
    .matrix_rows (mutant_matrix_rows),
    .matrix_columns (mutant_matrix_columns),
    .matrix_row_select (mutant_matrix_row_select),
    .matrix_column_select (mutant_matrix_column_select),
    .level0_words (mutant_level0_words),
    .level1_words (mutant_level1_words),
    .level2_words (mutant_level2_words),
    .index_select (mutant_index_select),
    .level1_read (mutant_level1_read),
    .base_index_select (mutant_base_index_select)
  );

  // The segmenter clears done on the edge that takes segment_start, and then reads at least 32 words, one every four
  // fit cycles, so segment_done stays low for the 31 cycles after that edge.
  reg [5:0] segment_cycles;
  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      segment_cycles <= 6'd0;
    else if (original_segment_start)
      segment_cycles <= 6'd1;
    else if (segment_cycles != 6'd0 && segment_cycles != 6'd32)
      segment_cycles <= segment_cycles + 6'd1;

  always @*
    if (segment_cycles != 6'd0 && segment_cycles != 6'd32)
      assume (!segment_done);

  // every output of the cluster
  always @* begin
    assert (original_fit_start == mutant_fit_start);
    assert (original_segment_start == mutant_segment_start);
    assert (original_row_a_select == mutant_row_a_select);
    assert (original_row_b_select == mutant_row_b_select);
    assert (original_slot_select == mutant_slot_select);
    assert (original_operand_a == mutant_operand_a);
    assert (original_operand_b == mutant_operand_b);
    assert (original_depth_valid == mutant_depth_valid);
    assert (original_depth_gain == mutant_depth_gain);
    assert (original_column_valid == mutant_column_valid);
    assert (original_column_level == mutant_column_level);
    assert (original_column_slot == mutant_column_slot);
    assert (original_idle == mutant_idle);
    assert (original_done_toggle == mutant_done_toggle);
    assert (original_outcome == mutant_outcome);
    assert (original_pivot_index == mutant_pivot_index);
  end

  // The knot step agrees always, and the tissue count reciprocal (invN) whenever the sequencer reads it, which is
  // an op with b = B_INVERSE_TOTAL (7) in op[89:86].
  always @* begin
    assert (original_knot_step == mutant_knot_step);
    assert (original_map_start == mutant_map_start);
    if (original_op[89:86] == 4'd7)
      assert (original_inverse_total == mutant_inverse_total);
  end

  // These are the inputs of the blocks that copy.tcl cuts, beside the knot step and map_start of the knot map. While
  // they agree, the two copies of each cut block give equal outputs, so the shared free input stands for both.
  always @* begin
    assert (original_result == mutant_result);
    assert (original_product_pivot == mutant_product_pivot);
    assert (original_divider_start == mutant_divider_start);
    assert (original_divider_job == mutant_divider_job);
    assert (original_divisor == mutant_divisor);
    assert (original_store_mean == mutant_store_mean);
    assert (original_matrix_rows == mutant_matrix_rows);
    assert (original_matrix_columns == mutant_matrix_columns);
    assert (original_matrix_row_select == mutant_matrix_row_select);
    assert (original_matrix_column_select == mutant_matrix_column_select);
    assert (original_level0_words == mutant_level0_words);
    assert (original_level1_words == mutant_level1_words);
    assert (original_level2_words == mutant_level2_words);
    assert (original_index_select == mutant_index_select);
    assert (original_level1_read == mutant_level1_read);
    assert (original_base_index_select == mutant_base_index_select);
  end

`ifndef CLAIM_ONLY
  // A finished division that writes invN in the mutant alone sets stale, and one that writes it in both clears it.
  reg stale;
  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      stale <= 1'b0;
    else if (original_division_finished && original_running_job == 2'd1)
      stale <= 1'b0;
    else if (mutant_division_finished && mutant_running_job == 2'd1)
      stale <= 1'b1;

  // Jobs 0, 1 and 2 are the knot step, the tissue count and a pivot. These relations make the proof inductive, and
  // the bad run leaves them out so that its counterexample is on the claims above.
  always @* begin
    assert (original_division_finished == mutant_division_finished);
    assert ((original_running_job == 2'd0) == (mutant_running_job == 2'd0));
    assert (original_running_job != 2'd1 || mutant_running_job == 2'd1);
    assert (stale || original_inverse_total == mutant_inverse_total);
    assert (!stale || original_op[89:86] != 4'd7);
  end
`endif

endmodule
