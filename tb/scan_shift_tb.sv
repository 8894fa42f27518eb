`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int EXTRA_CYCLES = 256;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [47:0]       m_axis_tdata;
  logic              m_axis_tvalid;
  logic [2:0]        m_axis_tuser;
  logic              m_axis_tlast;

  int          lengths [CHAINS];
  int          cycles;
  int          errors = 0;
  logic [31:0] state [CHAINS];
  logic        sent [CHAINS][MAX_CYCLES];
  logic        seen [CHAINS][MAX_CYCLES + 1];

  gain_optimizer dut (
    .core_clk      (1'b0),
    .scan_clk      (scan_clk),
    .rst_n         (1'b1),
    .test_mode     (1'b1),
    .scan_enable   (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tuser  (3'd0),
    .s_axis_tlast  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

  // 25 MHz
  always #20 scan_clk = ~scan_clk;

  // delay at which chain's output repeats its input over the whole run, or 0
  function automatic int arrival(input int chain);
    int same;
    for (int delay = 1; delay + EXTRA_CYCLES <= cycles; delay++) begin
      same = 1;
      for (int edge_index = delay; edge_index <= cycles && same == 1; edge_index++) begin
        if (seen[chain][edge_index] !== sent[chain][edge_index - delay]) begin
          same = 0;
        end
      end
      if (same == 1) begin
        return delay;
      end
    end
    return 0;
  endfunction

  initial begin
    int longest;
    int delay;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $display("FAIL scan_shift: no length given for chain %0d", chain);
        $finish;
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      state[chain] = 32'h9e37_79b9 * (chain + 1);
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan_shift: chains of %0d flip-flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // a different pseudo-random pattern into each chain, one bit a cycle
    // The bit sent in cycle k is shifted in by edge k+1 and shows at scan_out after edge k+length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle + 1] = scan_out[chain];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      delay = arrival(chain);
      if (delay == lengths[chain] && delay > 0) begin
        $display("chain %0d: the pattern arrives after %0d cycles, as traced", chain, delay);
      end else if (delay > 0) begin
        $display("FAIL scan_shift: chain %0d passes the pattern after %0d cycles, traced %0d flip-flops", chain, delay,
                 lengths[chain]);
        errors++;
      end else begin
        $display("FAIL scan_shift: chain %0d never passes the pattern through in %0d cycles", chain, cycles);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS scan_shift: %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $display("FAIL scan_shift: %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule

// The clock gate cells have no function in the kit's Liberty, so the cell models made from it leave them out.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
