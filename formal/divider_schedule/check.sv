module divider_schedule_check (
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
  wire [1:0] divider_job;
  wire [1:0] running_job;
  wire division_finished;
  wire [94:0] op;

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
    .free_quotient (free_quotient),
    .free_pivot_low (free_pivot_low),
    .free_divider_run (free_divider_run),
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
    .divider_job (divider_job),
    .running_job (running_job),
    .division_finished (division_finished),
    .op (op)
  );

  // The segmenter clears done on the edge that takes segment_start, and then reads at least 32 words, one every four
  // fit cycles, so segment_done stays low for the 31 cycles after that edge.
  reg [5:0] segment_cycles;
  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      segment_cycles <= 6'd0;
    else if (segment_start)
      segment_cycles <= 6'd1;
    else if (segment_cycles != 6'd0 && segment_cycles != 6'd32)
      segment_cycles <= segment_cycles + 6'd1;

  always @*
    if (segment_cycles != 6'd0 && segment_cycles != 6'd32)
      assume (!segment_done);

  // running_job of the mutant, which loads divider_job on every edge
  reg [1:0] mutant_job;
  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      mutant_job <= 2'd0;
    else
      mutant_job <= divider_job;

  // Set where a finished division writes the mutant's invN and not the original's, and cleared where both write it.
  reg stale;
  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      stale <= 1'b0;
    else if (division_finished && running_job == 2'd1)
      stale <= 1'b0;
    else if (division_finished && mutant_job == 2'd1)
      stale <= 1'b1;

  // Jobs 0, 1 and 2 are the knot step, the tissue count and a pivot. invN is read by an op with b = 7 in op[89:86].
  always @* begin
    if (division_finished) begin
      assert ((mutant_job == 2'd0) == (running_job == 2'd0));
      assert (running_job != 2'd1 || mutant_job == 2'd1);
    end
    if (stale)
      assert (op[89:86] != 4'd7);
  end

endmodule
