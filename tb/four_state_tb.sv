`timescale 1ns / 1ps

module four_state_tb;

  localparam int RESET_CYCLES = 4;
  localparam int FIRST_CHECKED_EDGE = 3;
  localparam int LINES = 64;
  localparam int STATUS_BEATS = 4;
  localparam int PRINT_LIMIT = 10;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic [2:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic [7:0]  scan_out;
  logic [47:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic [2:0]  m_axis_tuser;
  logic        m_axis_tlast;

  int edges = 0;
  int cycles = 0;
  int errors = 0;
  int sample_beats = 0;
  int status_beats = 0;

  gain_optimizer dut (
    .core_clk      (core_clk),
    .scan_clk      (1'b0),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_enable   (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

  // 137.5 MHz
  always #3.635 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    if (rst_n) begin
      edges <= edges + 1;
    end
  end

  task automatic report(input string what);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("FAIL four_state: %s in cycle %0d", what, cycles);
    end
  endtask

  // outputs are judged in the middle of every cycle from the third edge after reset on
  always @(negedge core_clk) begin
    if (edges >= FIRST_CHECKED_EDGE) begin
      if ($isunknown(m_axis_tvalid)) report("m_axis_tvalid unknown");
      if ($isunknown(m_axis_tuser)) report("m_axis_tuser unknown");
      if ($isunknown(m_axis_tlast)) report("m_axis_tlast unknown");
      if ($isunknown(scan_out)) report("scan_out unknown");
      if (m_axis_tvalid === 1'b0 && m_axis_tdata !== 48'd0) report("m_axis_tdata not zero while tvalid is low");

      // An unknown condition takes the else branch in RTL simulation and can drop a beat without any X at the
      // port, so the beats of the burst are counted, and their data must be known too.
      if (m_axis_tvalid === 1'b1) begin
        if ($isunknown(m_axis_tdata)) report("m_axis_tdata unknown while tvalid is high");
        if (m_axis_tuser[2] === 1'b1) begin
          status_beats++;
        end else begin
          sample_beats++;
        end
      end
      cycles++;
    end
  end

  task automatic beat(input logic [31:0] data, input logic [2:0] user, input logic last);
    @(negedge core_clk);
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      @(negedge core_clk);
      s_axis_tdata = '0;
      s_axis_tuser = '0;
      s_axis_tlast = 1'b0;
      s_axis_tvalid = 1'b0;
    end
  endtask

  // Reset falls before the first clock edge, since a flop that sees an edge with its reset unknown takes the
  // clocked branch and hides what a missing reset leaves behind.
  initial begin
    #1 rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
    idle(8);

    // configuration packet: 512 samples by 64 lines, defaults otherwise
    beat(32'h0040_0200, 3'b100, 1'b0);
    beat(32'h5010_0020, 3'b100, 1'b0);
    beat(32'h0010_0400, 3'b100, 1'b0);
    beat(32'h0000_3000, 3'b100, 1'b1);
    idle(4);

    // Every line is one beat long, so the start of line after the last line ends the frame after a few cycles
    // and the status packet follows.
    beat(32'h0123_0456, 3'b011, 1'b0);
    for (int line = 1; line <= LINES; line++) begin
      beat({16'(line * 977), 16'(line * 5003)}, 3'b010, 1'b0);
    end
    idle(48);

    if (sample_beats != LINES) begin
      report($sformatf("%0d sample beats left the block, %0d went in", sample_beats, LINES));
    end
    if (status_beats != STATUS_BEATS) begin
      report($sformatf("%0d status beats left the block, %0d expected", status_beats, STATUS_BEATS));
    end
    if (errors == 0) begin
      $display("PASS four_state: %0d cycles, %0d sample beats, %0d status beats", cycles, sample_beats,
               status_beats);
    end else begin
      $display("FAIL four_state: %0d findings", errors);
    end
    $finish;
  end

endmodule
