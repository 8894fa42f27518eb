module knot_ready_check
  import fit_pkg::*;
#(
  parameter int KNOTS = 12,
  parameter int SEGMENT_CYCLES = 12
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
    .outcome        (),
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

  // segmenter: done stays low for SEGMENT_CYCLES - 1 cycles after the cycle of its start
  // The segmenter's own proof holds done low for 127 cycles. Only 11 are assumed here, and with 10 a fit can read
  // the previous fit's knot map.
  logic       segment_seen;
  logic [7:0] segment_age;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      segment_seen <= 1'b0;
      segment_age <= '0;
    end else if (segment_start) begin
      segment_seen <= 1'b1;
      segment_age <= 8'd1;
    end else if (segment_age != 8'(SEGMENT_CYCLES)) begin
      segment_age <= segment_age + 8'd1;
    end
  end

`ifndef KNOT_NO_SEGMENT_BOUND
  always_comb begin
    if (reset_n && segment_done && !segment_start) begin
      assume (segment_seen && segment_age == 8'(SEGMENT_CYCLES));
    end
  end
`endif

`ifdef KNOT_STIMULUS
  // fits back to back, each skipped for too few tissue tiles, with done as early as the segmenter allows
  always_comb begin
    assume (depth_rows == 5'd8 && tile_columns == 6'd8);
    assume (start_toggle != engine.u_sequencer.start_seen);
    assume (tissue_total == '0 && min_tissue == 10'd1);
    assume (segment_done == (segment_seen && segment_age == 8'(SEGMENT_CYCLES)));
  end
`endif

  // knot step of this fit written, then a whole map pass begun after it
  logic step_written;
  logic map_started;
  logic map_fresh;
  logic past_segment;
  logic step_write;
  logic map_begin;

  assign past_segment = engine.u_sequencer.u_knot_probe.past_segment;
  assign step_write = engine.division_finished && engine.running_job == DIVIDE_KNOT_STEP;
  assign map_begin = engine.u_knot_map.start && engine.u_knot_map.u_knot_probe.idle;

  always_ff @(posedge clk) begin
    if (!reset_n || fit_start) begin
      step_written <= 1'b0;
      map_started <= 1'b0;
      map_fresh <= 1'b0;
    end else begin
      if (step_write) begin
        step_written <= 1'b1;
      end
      if (step_written && map_begin) begin
        map_started <= 1'b1;
      end
      if (map_started && engine.map_ready) begin
        map_fresh <= 1'b1;
      end
    end
  end

  // knot positions are read only from a fresh map, which holds still while they are read
  always_comb begin
    if (reset_n && past_segment) begin
      fresh_map: assert (map_fresh);
      map_held: assert (engine.u_knot_map.u_knot_probe.idle && engine.map_ready && !engine.u_knot_map.start);
      step_held: assert (!step_write);
    end
  end

endmodule
