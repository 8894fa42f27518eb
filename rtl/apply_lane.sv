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

  logic [16:0] gain;
  logic [15:0] gain_sample;

  logic [14:0] clamped;
  logic [4:0]  fraction_index;
  logic [16:0] exp2_low;
  logic [16:0] exp2_high;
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

  logic [4:0]  partial_exponent;
  logic [23:0] partial_low;
  logic [23:0] partial_high;

  logic        product_unshifted;
  logic [4:0]  product_shift;
  logic [31:0] product;

  logic [31:0] partial_shift;
  logic [31:0] rounded;
  logic [20:0] shifted;

  // stage 2: log gain
  always_ff @(posedge clk) begin
    gain <= {depth_gain[15], depth_gain} + {line_gain[15], line_gain};
    gain_sample <= sample;
  end

  // stage 3: clamp to -16.0 .. 16.0 and look up 2^(fraction)
  always_comb begin
    if ($signed(gain) < -17'sd16384) begin
      clamped = 15'h4000;
    end else if ($signed(gain) > 17'sd16383) begin
      clamped = 15'h3fff;
    end else begin
      clamped = gain[14:0];
    end
  end

  assign fraction_index = clamped[9:5];
  assign exp2_low = exp2_entry({1'b0, fraction_index});
  assign exp2_high = exp2_entry({1'b0, fraction_index} + 6'd1);

  always_ff @(posedge clk) begin
    table_exponent <= clamped[14:10];
    table_base <= 16'(exp2_low);
    table_step <= 11'(exp2_high - exp2_low);
    table_weight <= clamped[4:0];
    table_sample <= gain_sample;
  end

  // stage 4: interpolation product
  assign step_product = 11'((16'(table_step) * 16'(table_weight)) >> 5);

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

  // stage 6: sample times mantissa, one partial product per sample byte
  always_ff @(posedge clk) begin
    partial_exponent <= mantissa_exponent;
    partial_low <= 24'(mantissa * mantissa_sample[7:0]);
    partial_high <= 24'(mantissa * mantissa_sample[15:8]);
  end

  // stage 7: product, and the shift count 15 - exponent less one
  always_ff @(posedge clk) begin
    product_unshifted <= partial_exponent == 5'd15;
    product_shift <= 5'd14 - partial_exponent;
    product <= {partial_high, 8'd0} + {8'd0, partial_low};
  end

  // stage 8: shift with rounding to nearest, as ((p >> (t - 1)) + 1) >> 1
  assign partial_shift = product >> product_shift;
  assign rounded = {1'b0, partial_shift[31:1]} + {31'd0, partial_shift[0]};

  always_ff @(posedge clk) begin
    if (product_unshifted) begin
      shifted <= {|product[31:20], product[19:0]};
    end else begin
      shifted <= {|rounded[31:20], rounded[19:0]};
    end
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
