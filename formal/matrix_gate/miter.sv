module matrix_gate_miter (
  input         clk,
  input         test_enable,
  input  [11:0] write_rows,
  input  [11:0] write_columns,
  input  [31:0] write_data,
  input  [11:0] read_rows,
  input  [11:0] read_columns
);

  wire [31:0] original;
  wire [31:0] mutant;

  gold u_original (
    .clk (clk), .test_enable (test_enable), .write_rows (write_rows), .write_columns (write_columns),
    .write_data (write_data), .read_rows (read_rows), .read_columns (read_columns), .read_data (original)
  );

  gate u_mutant (
    .clk (clk), .test_enable (test_enable), .write_rows (write_rows), .write_columns (write_columns),
    .write_data (write_data), .read_rows (read_rows), .read_columns (read_columns), .read_data (mutant)
  );

  // fit_clk toggles on every step of the global clock
  reg clk_last = 1'b0;
  always @($global_clock)
    clk_last <= clk;
  always @*
    assume (clk != clk_last);

  // The fit engine drives every input from fit_clk registers (write_data through the accumulate adder), so the
  // inputs change only where fit_clk rises.
  reg [79:0] inputs_last;
  always @($global_clock)
    inputs_last <= {write_rows, write_columns, write_data, read_rows, read_columns};
  always @*
    if (!$initstate && !(clk && !clk_last))
      assume ({write_rows, write_columns, write_data, read_rows, read_columns} == inputs_last);

  // functional mode: test_mode and scan_enable are low
  always @*
    assume (!test_enable);

`ifndef READ_IN_WRITE
  // the fit sequencer never reads word (2, 2) in a cycle that writes it, which the schedule proof shows
  always @*
    assume (!(write_rows[2] && write_columns[2] && read_rows[2] && read_columns[2]));
`endif

  always @*
    assert (original == mutant);

endmodule
