module fit_matrix #(
  parameter int KNOTS = 16
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write,
  input  logic [4:0]  write_row,
  input  logic [4:0]  write_column,
  input  logic [31:0] write_data,
  input  logic [4:0]  read_row,
  input  logic [4:0]  read_column,
  output logic [31:0] read_data
);

  // upper triangle only, row by row
  localparam int WORDS = KNOTS * (KNOTS + 1) / 2;

  logic [WORDS-1:0][31:0] words;
  logic [WORDS-1:0]       word_clk;
  logic [KNOTS-1:0]       row_select;
  logic [KNOTS-1:0]       column_select;
  logic [8:0]             read_word;

  function automatic logic [KNOTS-1:0][8:0] row_starts();
    logic [KNOTS-1:0][8:0] starts;
    starts[0] = '0;
    for (int row = 1; row < KNOTS; row++) begin
      starts[row] = starts[row-1] + 9'(KNOTS - row);
    end
    return starts;
  endfunction

  localparam logic [KNOTS-1:0][8:0] ROW_START = row_starts();

  always_comb begin
    for (int knot = 0; knot < KNOTS; knot++) begin
      row_select[knot] = write && write_row == 5'(knot);
      column_select[knot] = write_column == 5'(knot);
    end
  end

  for (genvar row = 0; row < KNOTS; row++) begin : g_row
    for (genvar column = row; column < KNOTS; column++) begin : g_column
      localparam int WORD = row * KNOTS - row * (row - 1) / 2 + column - row;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (row_select[row] & column_select[column]),
        .test_enable (test_enable),
        .gated_clk   (word_clk[WORD])
      );

      logic [31:0] stored;

      always_ff @(posedge word_clk[WORD]) begin
        stored <= write_data;
      end

      assign words[WORD] = stored;
    end
  end

  // word (k, l) sits at ROW_START[k] + l, which folds in the missing lower words
  assign read_word = ROW_START[read_row] + 9'(read_column);
  assign read_data = (read_word < 9'(WORDS)) ? words[read_word] : '0;

endmodule
