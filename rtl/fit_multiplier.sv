module fit_multiplier (
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [59:0] product
);

  localparam int ROWS = 17;
  localparam int WIDTH = 60;

  logic [34:0]      b_extended;
  logic [32:0]      a_extended;
  logic [WIDTH-1:0] partial [ROWS];
  logic [WIDTH-1:0] correction;
  logic [WIDTH-1:0] lower_sum;
  logic [WIDTH-1:0] upper_sum;
  logic [WIDTH-1:0] lower_sum_q;
  logic [WIDTH-1:0] upper_sum_q;

  assign b_extended = {{2{operand_b[31]}}, operand_b, 1'b0};
  assign a_extended = {operand_a[31], operand_a};

  // radix-4 booth rows, negated rows complemented with the carry-in kept in correction
  always_comb begin
    correction = '0;
    for (int row = 0; row < ROWS; row++) begin
      logic [2:0]       digit;
      logic [32:0]      magnitude;
      logic             negative;
      logic [WIDTH-1:0] extended;
      digit = b_extended[2*row +: 3];
      negative = digit[2] & ~(digit[1] & digit[0]);
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = a_extended;
        3'b011, 3'b100:                 magnitude = {a_extended[31:0], 1'b0};
        default:                        magnitude = '0;
      endcase
      extended = WIDTH'($signed(negative ? ~magnitude : magnitude));
      partial[row] = extended << (2 * row);
      correction[2*row] = negative;
    end
  end

  // first stage sums each half of the rows
  always_comb begin
    lower_sum = correction;
    for (int row = 0; row < 9; row++) begin
      lower_sum = lower_sum + partial[row];
    end
    upper_sum = '0;
    for (int row = 9; row < ROWS; row++) begin
      upper_sum = upper_sum + partial[row];
    end
  end

  always_ff @(posedge clk) begin
    lower_sum_q <= lower_sum;
    upper_sum_q <= upper_sum;
    product <= lower_sum_q + upper_sum_q;
  end

endmodule
