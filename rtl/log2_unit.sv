module log2_unit
  import gain_optimizer_pkg::*;
(
  input  logic [24:0] total,
  output logic [15:0] level
);

  // differences of neighbouring log2 table entries
  function automatic logic [32 * 11 - 1:0] log2_steps();
    logic [32 * 11 - 1:0] steps;
    for (int index = 0; index < 32; index++) begin
      steps[11 * index +: 11] = log2_entry(6'(index + 1)) - log2_entry(6'(index));
    end
    return steps;
  endfunction

  localparam logic [32 * 11 - 1:0] LOG2_STEPS = log2_steps();

  logic [4:0]  zeros;
  logic [4:0]  position;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] normalized;  // bits below the fraction are dropped by the log definition
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  fraction;
  logic [4:0]  index;
  logic [4:0]  rest;
  logic [10:0] low;
  logic [10:0] step;
  logic [15:0] correction;

  // leading one moved to bit 24 in five shift steps, which also count the zeros above it
  always_comb begin
    normalized = total;
    zeros = '0;
    if (normalized[24:9] == '0) begin
      normalized = normalized << 16;
      zeros[4] = 1'b1;
    end
    if (normalized[24:17] == '0) begin
      normalized = normalized << 8;
      zeros[3] = 1'b1;
    end
    if (normalized[24:21] == '0) begin
      normalized = normalized << 4;
      zeros[2] = 1'b1;
    end
    if (normalized[24:23] == '0) begin
      normalized = normalized << 2;
      zeros[1] = 1'b1;
    end
    if (!normalized[24]) begin
      normalized = normalized << 1;
      zeros[0] = 1'b1;
    end
  end

  // a zero total has position 0
  assign position = (total == '0) ? 5'd0 : 5'd24 - zeros;

  // the ten bits below the leading one are the fraction
  assign fraction = normalized[23:14];
  assign index = fraction[9:5];
  assign rest = fraction[4:0];

  assign low = log2_entry(6'(index));
  assign step = LOG2_STEPS[11 * index +: 11];
  assign correction = 16'(array_product(16'(step), 8'(rest)) >> 5);

  assign level = ((16'(position) - 16'd9) << 10) + 16'(low) + correction;

endmodule
