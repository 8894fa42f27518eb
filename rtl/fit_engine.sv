module fit_engine
  import gain_optimizer_pkg::*;
  import fit_pkg::*;
#(
  parameter int KNOTS = 16
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_enable,
  input  logic              start_toggle,
  input  logic [4:0]        depth_rows,
  input  logic [5:0]        tile_columns,
  input  logic [15:0]       lambda,
  input  logic [9:0]        min_tissue,
  input  logic [15:0]       target,

  // segmenter
  output logic              fit_start,
  output logic              segment_start,
  input  logic              segment_done,
  input  logic [9:0]        tissue_total,
  input  logic [24:0]       tissue_sum,
  output logic [3:0]        row_a,
  output logic [3:0]        row_b,
  output logic [4:0]        slot,
  input  logic [31:0]       mask_row_a,
  input  logic [31:0]       mask_row_b,
  input  logic [5:0]        row_count_a,
  input  logic [5:0]        row_count_b,
  input  logic [20:0]       row_sum_a,
  input  logic [19:0]       column_sum,
  input  logic [4:0]        column_count,
  input  logic [15:0]       reciprocal,
  input  logic [31:0][15:0] reciprocals,

  // shared multiplier
  output logic [31:0]       operand_a,
  output logic [31:0]       operand_b,
  input  logic [59:0]       product,

  // table writer
  output logic              depth_valid,
  output logic [15:0]       depth_gain,
  output logic              column_valid,
  output logic [25:0]       column_level,
  output logic [4:0]        column_slot,

  output logic              done_toggle,
  output logic [1:0]        outcome,
  output logic [4:0]        pivot_index
);
  localparam int LEVEL0_WORDS = (KNOTS > 16) ? KNOTS : 16;

  // controls carried along the multiplier
  typedef struct packed {
    logic         valid;
    shift_t       shift;
    logic         negate;
    logic         first;
    logic         hold;
    logic         pivot;
    destination_t destination;
    logic [4:0]   row;
    logic [4:0]   column;
    logic [4:0]   destination_index;
    logic [4:0]   slot;
  } control_t;

  fit_op_t              op;
  logic                 divide_start;
  divide_job_t          divide_job;
  logic                 level1_override;
  logic [4:0]           level1_index;

  logic                 map_ready;
  logic [15:0][4:0]     row_knot;
  logic [15:0][15:0]    row_weight;
  logic [KNOTS:0][4:0]  first_row;

  logic                 divider_start;
  divide_job_t          divider_job;
  logic [31:0]          divisor;
  logic                 divider_busy;
  logic                 divider_was_busy;
  divide_job_t          running_job;
  logic [31:0]          quotient;
  logic                 division_finished;
  logic [16:0]          knot_step;
  logic [24:0]          inverse_total;
  logic                 map_start;

  logic [31:0]          matrix_data;
  logic [31:0]          level0_data;
  logic [31:0]          level1_data;
  logic [31:0]          level2_data;

  logic [62:0][20:0]    tree;
  logic [20:0]          coupling_sum;
  logic [11:0]          count_product;
  logic [16:0]          weight_d;
  logic [16:0]          weight_e;
  logic                 mask_bit;
  logic [31:0]          penalty;
  logic [31:0]          a_next;
  logic [31:0]          b_next;
  logic [31:0]          base_next;

  control_t             fetch_control;
  control_t             multiply_control;
  control_t             product_control;
  logic [31:0]          base_fetch;
  logic [31:0]          base_multiply;
  logic [31:0]          base_product;

  logic [31:0]          shifted;
  logic [31:0]          term;
  logic [31:0]          result;
  logic [31:0]          running_sum;
  logic [15:0]          mean;
  logic [31:0]          centred_total;
  logic [31:0]          centred_row_sum;
  logic [31:0]          centred_column_sum;
  logic [31:0]          temp;
  logic [31:0]          coupling;
  logic [31:0]          weight_product;
  logic                 pivot_low;
  logic                 pivot_start;

  fit_sequencer #(
    .KNOTS (KNOTS)
  ) u_sequencer (
    .clk               (clk),
    .reset_n           (reset_n),
    .start_toggle      (start_toggle),
    .depth_rows        (depth_rows),
    .tile_columns      (tile_columns),
    .min_tissue        (min_tissue),
    .target            (target),
    .segment_done      (segment_done),
    .tissue_total      (tissue_total),
    .map_ready         (map_ready),
    .row_knot          (row_knot),
    .first_row         (first_row),
    .division_finished (division_finished),
    .pivot_low         (pivot_low),
    .knot_step         (knot_step),
    .level1_data       (level1_data[31:6]),
    .mean              (mean),
    .op                (op),
    .fit_start         (fit_start),
    .segment_start     (segment_start),
    .divide_start      (divide_start),
    .divide_job        (divide_job),
    .level1_override   (level1_override),
    .level1_index      (level1_index),
    .done_toggle       (done_toggle),
    .outcome           (outcome),
    .pivot_index       (pivot_index)
  );

  // knot step, tissue count and pivots share one divider
  assign pivot_start = product_control.valid && product_control.pivot && $signed(result) >= PIVOT_FLOOR;
  assign divider_start = divide_start | pivot_start;
  assign divider_job = pivot_start ? DIVIDE_PIVOT : divide_job;
  assign divisor = pivot_start ? result :
                   (divide_job == DIVIDE_KNOT_STEP) ? 32'(depth_rows) : 32'(tissue_total);

  fit_divider #(
    .KNOTS (KNOTS)
  ) u_divider (
    .clk      (clk),
    .reset_n  (reset_n),
    .start    (divider_start),
    .job      (divider_job),
    .divisor  (divisor),
    .busy     (divider_busy),
    .quotient (quotient)
  );

  assign division_finished = divider_was_busy && !divider_busy;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      divider_was_busy <= 1'b0;
      running_job <= DIVIDE_KNOT_STEP;
      knot_step <= '0;
      inverse_total <= '0;
      map_start <= 1'b0;
      pivot_low <= 1'b0;
    end else begin
      divider_was_busy <= divider_busy;
      map_start <= 1'b0;
      if (divider_start) begin
        running_job <= divider_job;
      end
      if (division_finished && running_job == DIVIDE_KNOT_STEP) begin
        knot_step <= quotient[16:0];
        map_start <= 1'b1;
      end
      if (division_finished && running_job == DIVIDE_TOTAL) begin
        inverse_total <= quotient[24:0];
      end
      if (fit_start) begin
        pivot_low <= 1'b0;
      end else if (product_control.valid && product_control.pivot && $signed(result) < PIVOT_FLOOR) begin
        pivot_low <= 1'b1;
      end
    end
  end

  knot_map #(
    .KNOTS (KNOTS)
  ) u_knot_map (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .start       (map_start),
    .knot_step   (knot_step),
    .depth_rows  (depth_rows),
    .ready       (map_ready),
    .row_knot    (row_knot),
    .row_weight  (row_weight),
    .first_row   (first_row)
  );

  // storage
  fit_matrix #(
    .KNOTS (KNOTS)
  ) u_matrix (
    .clk          (clk),
    .test_enable  (test_enable),
    .write        (product_control.valid && product_control.destination == DEST_MATRIX),
    .write_row    (product_control.row),
    .write_column (product_control.column),
    .write_data   (result),
    .read_row     (op.row),
    .read_column  (op.column),
    .read_data    (matrix_data)
  );

  fit_vector #(
    .WORDS (LEVEL0_WORDS)
  ) u_level0 (
    .clk         (clk),
    .test_enable (test_enable),
    .write       (product_control.valid && product_control.destination == DEST_LEVEL0),
    .write_index (product_control.destination_index),
    .write_data  (result),
    .read_index  (op.index),
    .read_data   (level0_data)
  );

  fit_vector #(
    .WORDS (KNOTS)
  ) u_level1 (
    .clk         (clk),
    .test_enable (test_enable),
    .write       (product_control.valid && product_control.destination == DEST_LEVEL1),
    .write_index (product_control.destination_index),
    .write_data  (result),
    .read_index  (level1_override ? level1_index : op.index),
    .read_data   (level1_data)
  );

  fit_vector #(
    .WORDS (KNOTS)
  ) u_level2 (
    .clk         (clk),
    .test_enable (test_enable),
    .write       (product_control.valid && product_control.destination == DEST_LEVEL2),
    .write_index (product_control.destination_index),
    .write_data  (result),
    .read_index  (op.base_index),
    .read_data   (level2_data)
  );

  // operand fetch
  assign row_a = op.tile_row;
  assign row_b = op.pair_row;
  assign slot = op.slot;
  assign mask_bit = mask_row_a[op.slot];
  assign weight_d = op.weight_select ? {1'b0, row_weight[op.tile_row]} : 17'h10000 - 17'(row_weight[op.tile_row]);
  assign weight_e = op.pair_weight_select ? {1'b0, row_weight[op.pair_row]} : 17'h10000 - 17'(row_weight[op.pair_row]);

  // second-difference gram times lambda, plus the ridge on the diagonal
  always_comb begin
    logic [31:0] single;
    logic [31:0] double;
    logic [31:0] quadruple;
    single = 32'(lambda) << 8;
    double = 32'(lambda) << 9;
    quadruple = 32'(lambda) << 10;
    penalty = '0;
    if (op.column == op.row) begin
      if (op.row == '0 || op.row == 5'(KNOTS - 1)) begin
        penalty = single;
      end else if (op.row == 5'd1 || op.row == 5'(KNOTS - 2)) begin
        penalty = quadruple + single;
      end else begin
        penalty = quadruple + double;
      end
      penalty = penalty + 32'(RIDGE);
    end else if (op.column == op.row + 5'd1) begin
      if (op.row == '0 || op.row == 5'(KNOTS - 2)) begin
        penalty = -double;
      end else begin
        penalty = -quadruple;
      end
    end else if (op.column == op.row + 5'd2) begin
      penalty = single;
    end
  end

  // row and column log sums relative to the mean tissue log mu
  assign centred_row_sum = 32'($signed(row_sum_a)) - 32'($signed({1'b0, row_count_a}) * $signed(mean));
  assign centred_column_sum = 32'($signed(column_sum)) - 32'($signed({1'b0, column_count}) * $signed(mean));

  always_comb begin
    case (op.a)
      A_MATRIX:        a_next = matrix_data;
      A_LEVEL0:        a_next = level0_data;
      A_LEVEL1:        a_next = level1_data;
      A_TEMP:          a_next = temp;
      A_COUPLING:      a_next = coupling;
      A_ROW_COUNT:     a_next = 32'(row_count_a);
      A_COLUMN_SUM:    a_next = centred_column_sum;
      A_ROW_WEIGHT:    a_next = 32'(weight_d);
      A_COUNT_PRODUCT: a_next = 32'(count_product);
      A_QUOTIENT:      a_next = 32'(quotient);
      A_SAMPLE_WEIGHT: a_next = 32'(op.sample_weight);
      A_TISSUE_SUM:    a_next = 32'($signed(tissue_sum));
      A_MEAN:          a_next = 32'($signed(mean));
      default:         a_next = '0;
    endcase
    case (op.b)
      B_ONE:               b_next = 32'd1;
      B_MASK:              b_next = 32'(mask_bit);
      B_LEVEL0:            b_next = level0_data;
      B_LEVEL1:            b_next = level1_data;
      B_MATRIX:            b_next = matrix_data;
      B_QUOTIENT:          b_next = 32'(quotient);
      B_INVERSE_TOTAL:     b_next = 32'(inverse_total);
      B_TISSUE_TOTAL:      b_next = 32'(tissue_total);
      B_CENTRED_TOTAL:     b_next = centred_total;
      B_MASKED_RECIPROCAL: b_next = mask_bit ? 32'(reciprocal) : '0;
      B_RECIPROCAL:        b_next = 32'(reciprocal);
      B_PAIR_WEIGHT:       b_next = 32'(weight_e);
      B_WEIGHT_PRODUCT:    b_next = weight_product;
      B_KNOT_STEP:         b_next = 32'($signed(op.knot_step));
      default:             b_next = '0;
    endcase
    case (op.base)
      BASE_MATRIX:     base_next = matrix_data;
      BASE_LEVEL2:     base_next = level2_data;
      BASE_ROW_SUM:    base_next = centred_row_sum << 6;
      BASE_PENALTY:    base_next = penalty;
      BASE_COUPLING:   base_next = ((op.tile_row == op.pair_row) ? {10'd0, row_count_a, 16'd0} : 32'd0) - 32'(coupling_sum);
      BASE_KNOT_GAIN:  base_next = 32'($signed(op.knot_gain));
      BASE_COLUMN_SUM: base_next = centred_column_sum << 6;
      BASE_TISSUE_SUM: base_next = 32'($signed(tissue_sum));
      default:         base_next = '0;
    endcase
  end

  // row coupling P(d, e): column reciprocals under the AND of two mask rows, summed as a balanced tree
  always_comb begin
    for (int column = 0; column < 32; column++) begin
      tree[column] = (mask_row_a[column] & mask_row_b[column]) ? 21'(reciprocals[column]) : 21'd0;
    end
    for (int node = 32; node < 63; node++) begin
      tree[node] = tree[2*(node-32)] + tree[2*(node-32)+1];
    end
  end

  always_ff @(posedge clk) begin
    coupling_sum <= tree[62];
    count_product <= 12'(row_count_a) * 12'(row_count_b);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fetch_control <= '0;
      multiply_control <= '0;
      product_control <= '0;
    end else begin
      fetch_control.valid <= op.valid;
      fetch_control.shift <= op.shift;
      fetch_control.negate <= op.negate;
      fetch_control.first <= op.first;
      fetch_control.hold <= op.hold;
      fetch_control.pivot <= op.pivot;
      fetch_control.destination <= op.destination;
      fetch_control.row <= op.row;
      fetch_control.column <= op.column;
      fetch_control.destination_index <= op.destination_index;
      fetch_control.slot <= op.slot;
      multiply_control <= fetch_control;
      product_control <= multiply_control;
    end
  end

  always_ff @(posedge clk) begin
    operand_a <= a_next;
    operand_b <= b_next;
    base_fetch <= base_next;
    base_multiply <= base_fetch;
    base_product <= base_multiply;
  end

  // accumulate stage
  always_comb begin
    case (product_control.shift)
      SHIFT_8:  shifted = product[39:8];
      SHIFT_10: shifted = product[41:10];
      SHIFT_16: shifted = product[47:16];
      SHIFT_18: shifted = product[49:18];
      SHIFT_24: shifted = 32'($signed(product[55:24]));
      SHIFT_28: shifted = product[59:28];
      default:  shifted = product[31:0];
    endcase
  end

  assign term = product_control.negate ? -shifted : shifted;
  assign result = (product_control.first ? base_product : running_sum) + term;

  always_ff @(posedge clk) begin
    if (product_control.valid && !product_control.hold) begin
      running_sum <= result;
    end
    if (product_control.valid && product_control.destination == DEST_MEAN) begin
      mean <= result[15:0];
    end
    if (product_control.valid && product_control.destination == DEST_CENTRED_TOTAL) begin
      centred_total <= result;
    end
    if (product_control.valid && product_control.destination == DEST_TEMP) begin
      temp <= result;
    end
    if (product_control.valid && product_control.destination == DEST_COUPLING) begin
      coupling <= result;
    end
    if (product_control.valid && product_control.destination == DEST_WEIGHT_PRODUCT) begin
      weight_product <= result;
    end
  end

  assign depth_valid = product_control.valid && product_control.destination == DEST_DEPTH_GAIN;
  assign depth_gain = result[15:0];
  assign column_valid = product_control.valid && product_control.destination == DEST_COLUMN_TERM;
  assign column_level = result[31:6];
  assign column_slot = product_control.slot;

endmodule
