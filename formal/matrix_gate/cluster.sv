module matrix_gate_cluster (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [11:0] write_rows,
  input  logic [11:0] write_columns,
  input  logic [31:0] write_data,
  input  logic [11:0] read_rows,
  input  logic [11:0] read_columns,
  output logic [31:0] read_data
);

  fit_matrix #(
    .KNOTS (12)
  ) u_matrix (
    .clk           (clk),
    .test_enable   (test_enable),
    .write_rows    (write_rows),
    .write_columns (write_columns),
    .write_data    (write_data),
    .read_rows     (read_rows),
    .read_columns  (read_columns),
    .read_data     (read_data)
  );

endmodule
