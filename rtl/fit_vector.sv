module fit_vector #(
  parameter int WORDS = 16
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic [WORDS-1:0] write_words,
  input  logic [31:0]      write_data,
  input  logic [WORDS-1:0] read_words,
  output logic [31:0]      read_data
);

  logic [WORDS-1:0][31:0] words;
  logic [WORDS-1:0]       word_clk;

  // one clock gate a word, since the kit has no flip-flop with an enable
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_words[word]),
      .test_enable (test_enable),
      .gated_clk   (word_clk[word])
    );

    logic [31:0] stored;

    always_ff @(posedge word_clk[word]) begin
      stored <= write_data;
    end

    assign words[word] = stored;
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      logic [WORDS-1:0] bits;
      for (int word = 0; word < WORDS; word++) begin
        bits[word] = words[word][bit_index];
      end
      read_data[bit_index] = |(bits & read_words);
    end
  end

endmodule
