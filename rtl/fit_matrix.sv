module fit_matrix #(
  parameter int KNOTS = 16
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic [KNOTS-1:0] write_rows,
  input  logic [KNOTS-1:0] write_columns,
  input  logic [31:0]      write_data,
  input  logic [KNOTS-1:0] read_rows,
  input  logic [KNOTS-1:0] read_columns,
  output logic [31:0]      read_data
);

  // upper triangle only, row by row
  localparam int WORDS = KNOTS * (KNOTS + 1) / 2;

  logic [WORDS-1:0][31:0] words;
  logic [WORDS-1:0]       word_clk;
  logic [WORDS-1:0]       word_read;

  for (genvar row = 0; row < KNOTS; row++) begin : g_row
    for (genvar column = row; column < KNOTS; column++) begin : g_column
      localparam int WORD = row * KNOTS - row * (row - 1) / 2 + column - row;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write_rows[row] & write_columns[column]),
        .test_enable (test_enable),
        .gated_clk   (word_clk[WORD])
      );

      logic [31:0] stored;

      always_ff @(posedge word_clk[WORD]) begin
        stored <= write_data;
      end

      assign words[WORD] = stored;
      assign word_read[WORD] = read_rows[row] & read_columns[column];
    end
  end

  // one-hot read, and a word below the diagonal reads as zero
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_read
    logic [WORDS-1:0] bits;

    for (genvar word = 0; word < WORDS; word++) begin : g_word
      assign bits[word] = words[word][bit_index];
    end

    assign read_data[bit_index] = |(bits & word_read);
  end

endmodule
