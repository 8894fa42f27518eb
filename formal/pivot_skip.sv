module pivot_skip_check
  import gain_optimizer_pkg::*;
  import fit_pkg::*;
#(
  parameter int KNOTS = 12
) (
  input logic              clk,
  input logic              reset_n,
  input logic              start_toggle,
  input logic [4:0]        depth_rows,
  input logic [5:0]        tile_columns,
  input logic [15:0]       lambda,
  input logic [9:0]        min_tissue,
  input logic [15:0]       target,
  input logic              segment_done,
  input logic [9:0]        tissue_total,
  input logic [24:0]       tissue_sum,
  input logic [31:0]       mask_row_a,
  input logic [31:0]       mask_row_b,
  input logic [5:0]        row_count_a,
  input logic [5:0]        row_count_b,
  input logic [20:0]       row_sum_a,
  input logic [19:0]       column_sum,
  input logic [4:0]        column_count,
  input logic [15:0]       reciprocal,
  input logic [31:0][15:0] reciprocals,
  input logic              square_active,
  input logic [24:0]       square_operand,
  input logic [59:0]       product
);

  logic past_valid = 1'b0;
  logic fit_start;
  logic segment_start;
  logic idle;
  logic [1:0] outcome;

  fit_engine #(
    .KNOTS (KNOTS)
  ) engine (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_enable    (1'b0),
    .start_toggle   (start_toggle),
    .depth_rows     (depth_rows),
    .tile_columns   (tile_columns),
    .lambda         (lambda),
    .min_tissue     (min_tissue),
    .target         (target),
    .fit_start      (fit_start),
    .segment_start  (segment_start),
    .segment_done   (segment_done),
    .tissue_total   (tissue_total),
    .tissue_sum     (tissue_sum),
    .row_a_select   (),
    .row_b_select   (),
    .slot_select    (),
    .mask_row_a     (mask_row_a),
    .mask_row_b     (mask_row_b),
    .row_count_a    (row_count_a),
    .row_count_b    (row_count_b),
    .row_sum_a      (row_sum_a),
    .column_sum     (column_sum),
    .column_count   (column_count),
    .reciprocal     (reciprocal),
    .reciprocals    (reciprocals),
    .square_active  (square_active),
    .square_operand (square_operand),
    .operand_a      (),
    .operand_b      (),
    .product        (product),
    .depth_valid    (),
    .depth_gain     (),
    .column_valid   (),
    .column_level   (),
    .column_slot    (),
    .idle           (idle),
    .done_toggle    (),
    .outcome        (outcome),
    .pivot_index    ()
  );

  // reset in the first cycle only
  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  always_comb begin
    assume (reset_n == past_valid);
  end

  // geometry of a valid frame, held by the fit domain from the cycle after the sequencer leaves idle
  logic       previous_idle;
  logic [4:0] previous_depth_rows;
  logic [5:0] previous_tile_columns;

  always_ff @(posedge clk) begin
    previous_idle <= idle;
    previous_depth_rows <= depth_rows;
    previous_tile_columns <= tile_columns;
  end

  always_comb begin
    assume (depth_rows >= 5'd8 && depth_rows <= 5'd16);
    assume (tile_columns >= 6'd8 && tile_columns <= 6'd32);
    if (past_valid && !previous_idle) begin
      assume (depth_rows == previous_depth_rows && tile_columns == previous_tile_columns);
    end
  end

`ifndef PIVOT_NO_FLOOR
  // every pivot that reaches the compare is at least the floor
  always_comb begin
    if (reset_n && engine.product_pivot) begin
      assume ($signed(engine.result) >= PIVOT_FLOOR);
    end
  end
`endif

`ifdef PIVOT_STIMULUS
  // fits at the smallest geometry with every knot pair empty
  always_comb begin
    assume (depth_rows == 5'd8 && tile_columns == 6'd8);
    assume (start_toggle != engine.u_sequencer.start_seen);
    assume (segment_done && tissue_total == 10'd512 && min_tissue == 10'd1);
    assume (engine.u_knot_map.first_row == '0 && engine.u_knot_map.row_knot == '0);
  end
`endif

  // neither branch of the pivot skip is taken
  always_comb begin
    if (reset_n) begin
`ifndef PIVOT_SEQUENCER_ONLY
      divider_runs: assert (engine.divider_run);
      pivot_high: assert (!engine.pivot_low);
`endif
      no_skip: assert (!engine.u_sequencer.u_pivot_probe.skip);
      no_outcome: assert (outcome != OUTCOME_PIVOT);
    end
  end

endmodule
