module log2_unit
  import gain_optimizer_pkg::*;
(
  input  logic [24:0] total,
  output logic [15:0] level
);

  logic [4:0]  position;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] normalized;  // bits below the fraction are dropped by the log definition
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  fraction;
  logic [4:0]  index;
  logic [4:0]  rest;
  logic [10:0] low;
  logic [10:0] high;
  logic [10:0] step;
  logic [15:0] correction;

  always_comb begin
    position = '0;
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      if (total[bit_index]) begin
        position = 5'(bit_index);
      end
    end
  end

  // leading one moved to bit 24, the ten bits below it are the fraction
  assign normalized = total << (5'd24 - position);
  assign fraction = normalized[23:14];
  assign index = fraction[9:5];
  assign rest = fraction[4:0];

  assign low = LOG2_TABLE[index];
  assign high = LOG2_TABLE[6'(index) + 6'd1];
  assign step = high - low;
  assign correction = 16'((step * 11'(rest)) >> 5);

  assign level = ((16'(position) - 16'd9) << 10) + 16'(low) + correction;

endmodule
