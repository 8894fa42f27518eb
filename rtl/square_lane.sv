module square_lane
  import gain_optimizer_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        sample_valid,
  input  logic        segment_first,
  input  logic [15:0] sample,
  output logic [20:0] segment_sum,
  output logic [36:0] segment_squares
);

  logic        product_valid;
  logic        product_first;
  logic [15:0] product_sample;
  logic [15:0] product_high;
  logic [15:0] product_cross;
  logic [15:0] product_low;

  logic        square_valid;
  logic        square_first;
  logic [15:0] square_sample;
  logic [31:0] square;

  // byte products, so that the square needs only one adder stage after them
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_sample <= '0;
      product_high <= '0;
      product_cross <= '0;
      product_low <= '0;
    end else begin
      product_valid <= sample_valid;
      product_first <= segment_first;
      product_sample <= sample;
      product_high <= 16'(array_product(16'(sample[15:8]), sample[15:8]));
      product_cross <= 16'(array_product(16'(sample[15:8]), sample[7:0]));
      product_low <= 16'(array_product(16'(sample[7:0]), sample[7:0]));
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_sample <= '0;
      square <= '0;
    end else begin
      square_valid <= product_valid;
      square_first <= product_first;
      square_sample <= product_sample;
      square <= {product_high, 16'd0} + {7'd0, product_cross, 9'd0} + {16'd0, product_low};
    end
  end

  // segment accumulators
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      segment_sum <= '0;
      segment_squares <= '0;
    end else begin
      if (square_valid) begin
        if (square_first) begin
          segment_sum <= {5'd0, square_sample};
          segment_squares <= {5'd0, square};
        end else begin
          segment_sum <= segment_sum + {5'd0, square_sample};
          segment_squares <= segment_squares + {5'd0, square};
        end
      end
    end
  end

endmodule
