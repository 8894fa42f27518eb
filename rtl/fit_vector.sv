module fit_vector #(
  parameter int WORDS = 16
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write,
  input  logic [4:0]  write_index,
  input  logic [31:0] write_data,
  input  logic [4:0]  read_index,
  output logic [31:0] read_data
);

  logic [WORDS-1:0][31:0] words;
  logic [WORDS-1:0]       word_clk;

  // one clock gate a word, since the kit has no flip-flop with an enable
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_index == 5'(word)),
      .test_enable (test_enable),
      .gated_clk   (word_clk[word])
    );

    logic [31:0] stored;

    always_ff @(posedge word_clk[word]) begin
      stored <= write_data;
    end

    assign words[word] = stored;
  end

  assign read_data = (read_index < 5'(WORDS)) ? words[read_index] : '0;

endmodule
