module output_stage (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,

  // stage 1 beat flags and the end of a frame
  input  logic        beat_valid,
  input  logic        beat_frame_start,
  input  logic        beat_line_start,
  input  logic        beat_last,
  input  logic        frame_end,
  input  logic        stats_swap,

  // stage 9 samples
  input  logic [19:0] even_result,
  input  logic [19:0] odd_result,

  // frame that has ended
  input  logic [15:0] frame_number,
  input  logic [8:0]  frame_lines,
  input  logic        frame_complete,
  input  logic        frame_short_line,
  input  logic        frame_long_line,
  input  logic        frame_tlast_error,
  input  logic        frame_uses_gains,

  // counts since the last packet
  input  logic [15:0] stray_count,
  input  logic [7:0]  cut_count,
  input  logic [7:0]  rejected_count,
  input  logic [7:0]  committed_count,
  output logic        counts_clear,

  // fit results, valid in the cycle of fit_done
  input  logic        fit_done,
  input  logic [15:0] fit_frame_number,
  input  logic [1:0]  fit_outcome,
  input  logic [9:0]  fit_tissue_count,
  input  logic [9:0]  fit_anechoic_count,
  input  logic [4:0]  fit_pivot_index,

  output logic [47:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic [2:0]  m_axis_tuser,
  output logic        m_axis_tlast
);

  logic        status_clk;
  logic [9:2]  flag_valid;
  logic [9:2]  flag_frame_start;
  logic [9:2]  flag_line_start;
  logic [9:2]  flag_last;

  logic [2:0]  window;
  logic        window_busy;
  logic        decide;
  logic        send;
  logic [3:0]  status_step;
  logic        status_beat;
  logic [1:0]  status_index;
  logic [7:0]  lost_count;
  logic [15:0] cycle_count;
  logic [15:0] fit_count;
  logic        fit_result_clk;
  logic [15:0] fit_cycles;
  logic [15:0] last_frame_number;
  logic [1:0]  last_outcome;
  logic [9:0]  last_tissue_count;
  logic [9:0]  last_anechoic_count;
  logic [4:0]  last_pivot_index;

  logic [36:0] status_word0;
  logic [47:0] status_word1;
  logic [37:0] status_word2;
  logic [20:0] status_word3;
  logic [47:0] status_data;

  // beat flags alongside the apply lanes, stages 2 to 9
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flag_valid <= '0;
      flag_frame_start <= '0;
      flag_line_start <= '0;
      flag_last <= '0;
    end else begin
      flag_valid <= {flag_valid[8:2], beat_valid};
      flag_frame_start <= {flag_frame_start[8:2], beat_frame_start};
      flag_line_start <= {flag_line_start[8:2], beat_line_start | beat_frame_start};
      flag_last <= {flag_last[8:2], beat_last};
    end
  end

  // a packet needs the four slots after the end of the frame to be free of samples
  assign decide = window == 3'd1;
  assign send = decide & ~window_busy & ~beat_valid;
  assign counts_clear = send;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window <= '0;
      window_busy <= 1'b0;
    end else if (frame_end) begin
      window <= 3'd4;
      window_busy <= 1'b0;
    end else if (window != 3'd0) begin
      window <= window - 3'd1;
      window_busy <= window_busy | beat_valid;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lost_count <= '0;
    end else if (send) begin
      lost_count <= '0;
    end else begin
      lost_count <= lost_count + {7'd0, decide & ~&lost_count};
    end
  end

  // fit length, from the end of the fitted frame
  // cycle_count restarts at every frame end. The swap that starts a fit comes before any later frame ends, so
  // fit_count takes the count there and keeps counting through the fit, whatever frames end meanwhile.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cycle_count <= '0;
      fit_count <= '0;
    end else begin
      if (frame_end) begin
        cycle_count <= '0;
      end else begin
        cycle_count <= cycle_count + {15'd0, ~&cycle_count};
      end
      if (stats_swap) begin
        fit_count <= frame_end ? '0 : cycle_count + {15'd0, ~&cycle_count};
      end else begin
        fit_count <= fit_count + {15'd0, ~&fit_count};
      end
    end
  end

  // the last fit that ended, every field taken on the edge after its completion, zero until the first one ends
  clock_gate u_fit_result_gate (
    .clk         (clk),
    .enable      (fit_done),
    .test_enable (test_enable),
    .gated_clk   (fit_result_clk)
  );

  always_ff @(posedge fit_result_clk or negedge reset_n) begin
    if (!reset_n) begin
      fit_cycles <= '0;
      last_frame_number <= '0;
      last_outcome <= '0;
      last_tissue_count <= '0;
      last_anechoic_count <= '0;
      last_pivot_index <= '0;
    end else begin
      fit_cycles <= fit_count;
      last_frame_number <= fit_frame_number;
      last_outcome <= fit_outcome;
      last_tissue_count <= fit_tissue_count;
      last_anechoic_count <= fit_anechoic_count;
      last_pivot_index <= fit_pivot_index;
    end
  end

  // packet contents are taken when it is decided
  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge reset_n) begin
    if (!reset_n) begin
      status_word0 <= '0;
      status_word1 <= '0;
      status_word2 <= '0;
      status_word3 <= '0;
    end else begin
      status_word0 <= {frame_uses_gains, frame_tlast_error, frame_long_line, frame_short_line, frame_complete,
                       7'd0, frame_lines, frame_number};
      status_word1 <= {committed_count, rejected_count, lost_count, cut_count, stray_count};
      status_word2 <= {last_anechoic_count, last_tissue_count, last_outcome, last_frame_number};
      status_word3 <= {last_pivot_index, fit_cycles};
    end
  end

  // the first beat leaves on the eleventh edge after the frame's last beat entered the port register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_step <= '0;
    end else if (send) begin
      status_step <= 4'd1;
    end else if (status_step == 4'd8) begin
      status_step <= '0;
    end else if (status_step != 4'd0) begin
      status_step <= status_step + 4'd1;
    end
  end

  assign status_beat = status_step >= 4'd5;
  assign status_index = 2'(status_step - 4'd5);

  always_comb begin
    case (status_index)
      2'd0: status_data = {11'd0, status_word0};
      2'd1: status_data = status_word1;
      2'd2: status_data = {10'd0, status_word2};
      default: status_data = {27'd0, status_word3};
    endcase
  end

  // output registers (stage 10)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      m_axis_tdata <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= '0;
      m_axis_tlast <= 1'b0;
    end else if (flag_valid[9]) begin
      m_axis_tdata <= {4'd0, odd_result, 4'd0, even_result};
      m_axis_tvalid <= 1'b1;
      m_axis_tuser <= {1'b0, flag_line_start[9], flag_frame_start[9]};
      m_axis_tlast <= flag_last[9];
    end else if (status_beat) begin
      m_axis_tdata <= status_data;
      m_axis_tvalid <= 1'b1;
      m_axis_tuser <= 3'b100;
      m_axis_tlast <= status_index == 2'd3;
    end else begin
      m_axis_tdata <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= '0;
      m_axis_tlast <= 1'b0;
    end
  end

endmodule
