module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk
);

  // a kit cell, so that synthesis cannot fold the select into other logic
  sg13g2_mux2_2 u_cell (
    .A0 (functional_clk),
    .A1 (test_clk),
    .S  (select_test),
    .X  (clk)
  );

endmodule
