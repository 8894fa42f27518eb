module apply_lane
  import gain_optimizer_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic [15:0] sample,
  input  logic [15:0] depth_gain,
  input  logic [15:0] line_gain,
  output logic [19:0] result
);

  // exp2 table entries and their differences, entry i at [16 * i +: 16] and [11 * i +: 11]
  function automatic logic [32 * 16 - 1:0] exp2_bases();
    logic [32 * 16 - 1:0] bases;
    for (int index = 0; index < 32; index++) begin
      bases[16 * index +: 16] = 16'(exp2_entry(6'(index)));
    end
    return bases;
  endfunction

  function automatic logic [32 * 11 - 1:0] exp2_steps();
    logic [32 * 11 - 1:0] steps;
    for (int index = 0; index < 32; index++) begin
      steps[11 * index +: 11] = 11'(exp2_entry(6'(index + 1)) - exp2_entry(6'(index)));
    end
    return steps;
  endfunction

  localparam logic [32 * 16 - 1:0] EXP2_BASES = exp2_bases();
  localparam logic [32 * 11 - 1:0] EXP2_STEPS = exp2_steps();

  logic [16:0] gain;
  logic [15:0] gain_sample;

  logic        above_range;
  logic        below_range;
  logic [4:0]  fraction_index;
  logic [15:0] range_base;
  logic [10:0] range_step;
  logic [4:0]  table_exponent;
  logic [15:0] table_base;
  logic [10:0] table_step;
  logic [4:0]  table_weight;
  logic [15:0] table_sample;

  logic [4:0]  interpolate_exponent;
  logic [15:0] interpolate_base;
  logic [10:0] step_product;
  logic [10:0] interpolate_product;
  logic [15:0] interpolate_sample;

  logic [4:0]  mantissa_exponent;
  logic [15:0] mantissa;
  logic [15:0] mantissa_sample;

  logic [4:0]  partial_shift;
  logic [15:0] low_by_low;
  logic [15:0] low_by_high;
  logic [15:0] high_by_low;
  logic [15:0] high_by_high;

  logic [4:0]  product_shift;
  logic [31:0] product;

  logic [32:0] product_shifted;
  logic [20:0] rounded;
  logic [20:0] shifted;

  // stage 2: log gain
  always_ff @(posedge clk) begin
    gain <= {depth_gain[15], depth_gain} + {line_gain[15], line_gain};
    gain_sample <= sample;
  end

  // stage 3: clamp to -16.0 .. 16.0 and look up 2^(fraction)
  // The table is read with the unclamped fraction, and a clamped gain takes the end entries after the read.
  assign above_range = !gain[16] && gain[15:14] != 2'b00;
  assign below_range = gain[16] && gain[15:14] != 2'b11;
  assign fraction_index = gain[9:5];

  // The entries are picked by compares, because an indexed read would let synthesis fold the gain register into
  // the table and move the read into stage 2, behind the adder.
  always_comb begin
    range_base = '0;
    range_step = '0;
    for (int index = 0; index < 32; index++) begin
      range_base = range_base | (fraction_index == 5'(index) ? EXP2_BASES[16 * index +: 16] : 16'd0);
      range_step = range_step | (fraction_index == 5'(index) ? EXP2_STEPS[11 * index +: 11] : 11'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (above_range) begin
      table_exponent <= 5'd15;
      table_base <= EXP2_BASES[16 * 31 +: 16];
      table_step <= EXP2_STEPS[11 * 31 +: 11];
      table_weight <= 5'd31;
    end else if (below_range) begin
      table_exponent <= 5'd16;
      table_base <= EXP2_BASES[15:0];
      table_step <= EXP2_STEPS[10:0];
      table_weight <= 5'd0;
    end else begin
      table_exponent <= gain[14:10];
      table_base <= range_base;
      table_step <= range_step;
      table_weight <= gain[4:0];
    end
    table_sample <= gain_sample;
  end

  // stage 4: interpolation product
  assign step_product = 11'(array_product(16'(table_step), 8'(table_weight)) >> 5);

  always_ff @(posedge clk) begin
    interpolate_exponent <= table_exponent;
    interpolate_base <= table_base;
    interpolate_product <= step_product;
    interpolate_sample <= table_sample;
  end

  // stage 5: mantissa in Q1.15
  always_ff @(posedge clk) begin
    mantissa_exponent <= interpolate_exponent;
    mantissa <= interpolate_base + {5'd0, interpolate_product};
    mantissa_sample <= interpolate_sample;
  end

  // stage 6: byte products of mantissa and sample, and the shift t = 15 - exponent
  always_ff @(posedge clk) begin
    partial_shift <= 5'd15 - mantissa_exponent;
    low_by_low <= 16'(array_product(16'(mantissa[7:0]), mantissa_sample[7:0]));
    low_by_high <= 16'(array_product(16'(mantissa[7:0]), mantissa_sample[15:8]));
    high_by_low <= 16'(array_product(16'(mantissa[15:8]), mantissa_sample[7:0]));
    high_by_high <= 16'(array_product(16'(mantissa[15:8]), mantissa_sample[15:8]));
  end

  // stage 7: product
  always_ff @(posedge clk) begin
    product_shift <= partial_shift;
    product <= {high_by_high, 16'd0} + {8'd0, low_by_high, 8'd0} + {8'd0, high_by_low, 8'd0} + {16'd0, low_by_low};
  end

  // stage 8: shift with one guard bit, and round by adding the last bit shifted out, as (p + 2^(t-1)) >> t
  // Only the 20 bits that survive saturation are incremented, and every bit above them folds into an overflow bit.
  assign product_shifted = {product, 1'b0} >> product_shift;
  assign rounded = {1'b0, product_shifted[20:1]} + {20'd0, product_shifted[0]};

  always_ff @(posedge clk) begin
    shifted <= {|product_shifted[32:21] | rounded[20], rounded[19:0]};
  end

  // stage 9: saturation to 20 bits
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      result <= '0;
    end else begin
      result <= shifted[20] ? 20'hfffff : shifted[19:0];
    end
  end

endmodule
