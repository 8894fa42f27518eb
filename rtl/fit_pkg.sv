package fit_pkg;

  // multiplier operand a
  typedef enum logic [3:0] {
    A_ZERO,
    A_MATRIX,
    A_LEVEL0,
    A_LEVEL1,
    A_TEMP,
    A_COUPLING,
    A_ROW_COUNT,
    A_COLUMN_SUM,
    A_ROW_WEIGHT,
    A_COUNT_PRODUCT,
    A_QUOTIENT,
    A_SAMPLE_WEIGHT,
    A_TISSUE_SUM,
    A_MEAN
  } operand_a_t;

  // multiplier operand b
  typedef enum logic [3:0] {
    B_ZERO,
    B_ONE,
    B_MASK,
    B_LEVEL0,
    B_LEVEL1,
    B_MATRIX,
    B_QUOTIENT,
    B_INVERSE_TOTAL,
    B_TISSUE_TOTAL,
    B_CENTRED_TOTAL,
    B_MASKED_RECIPROCAL,
    B_RECIPROCAL,
    B_PAIR_WEIGHT,
    B_WEIGHT_PRODUCT,
    B_KNOT_STEP
  } operand_b_t;

  // value that a sum starts from
  typedef enum logic [3:0] {
    BASE_ZERO,
    BASE_MATRIX,
    BASE_LEVEL2,
    BASE_ROW_SUM,
    BASE_PENALTY,
    BASE_COUPLING,
    BASE_KNOT_GAIN,
    BASE_COLUMN_SUM,
    BASE_TISSUE_SUM
  } base_t;

  typedef enum logic [3:0] {
    DEST_NONE,
    DEST_MATRIX,
    DEST_LEVEL0,
    DEST_LEVEL1,
    DEST_LEVEL2,
    DEST_TEMP,
    DEST_COUPLING,
    DEST_WEIGHT_PRODUCT,
    DEST_DEPTH_GAIN,
    DEST_COLUMN_TERM,
    DEST_MEAN,
    DEST_CENTRED_TOTAL
  } destination_t;

  typedef enum logic [2:0] {
    SHIFT_0,
    SHIFT_8,
    SHIFT_10,
    SHIFT_16,
    SHIFT_18,
    SHIFT_24,
    SHIFT_28
  } shift_t;

  // one multiply-accumulate step: result = (first ? base : sum) +/- ((a * b) >>> shift)
  typedef struct packed {
    logic         valid;
    operand_a_t   a;
    operand_b_t   b;
    base_t        base;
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
    logic         weight_select;
    logic         pair_weight_select;
    logic [15:0]  sample_weight;
    logic [16:0]  knot_step;
    logic [15:0]  knot_gain;
  } fit_op_t;

  localparam fit_op_t OP_NONE = '{
    valid:       1'b0,
    a:           A_ZERO,
    b:           B_ZERO,
    base:        BASE_ZERO,
    shift:       SHIFT_0,
    destination: DEST_NONE,
    default:     '0
  };

  // divider jobs
  typedef enum logic [1:0] {
    DIVIDE_KNOT_STEP,
    DIVIDE_TOTAL,
    DIVIDE_PIVOT
  } divide_job_t;

  // fit outcomes as reported
  localparam logic [1:0] OUTCOME_WRITTEN = 2'd1;
  localparam logic [1:0] OUTCOME_FEW_TISSUE = 2'd2;
  localparam logic [1:0] OUTCOME_PIVOT = 2'd3;

endpackage
