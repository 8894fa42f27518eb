module input_stage
  import gain_optimizer_pkg::*;
(
  input  logic          clk,
  input  logic          reset_n,
  input  logic          test_enable,

  input  logic [31:0]   s_axis_tdata,
  input  logic          s_axis_tvalid,
  input  logic [2:0]    s_axis_tuser,
  input  logic          s_axis_tlast,

  // classification of the beat in the port registers, before stage 1
  output logic          classify_frame_start,
  output logic          classify_line_start,
  output logic          classify_in_line,
  output logic          classify_stats_swap,
  output logic [8:0]    current_beat,
  output logic [7:0]    current_line,
  output logic [4:0]    opening_depth_rows,
  output logic [5:0]    opening_tile_columns,

  // stage 1
  output logic          beat_valid,
  output logic [31:0]   beat_samples,
  output logic [31:0]   statistics_samples,
  output logic          beat_frame_start,
  output logic          beat_line_start,
  output logic          beat_last,
  output logic [8:0]    beat_index,
  output logic [7:0]    beat_line,
  output logic          frame_end,

  // frame that is open or has ended last
  output frame_config_t frame_config,
  output logic [15:0]   frame_number,
  output logic [8:0]    frame_lines,
  output logic          frame_complete,
  output logic          frame_short_line,
  output logic          frame_long_line,
  output logic          frame_tlast_error,

  // counts since the last status packet
  input  logic          counts_clear,
  output logic [15:0]   stray_count,
  output logic [7:0]    cut_count,
  output logic [7:0]    rejected_count,
  output logic [7:0]    committed_count
);

  logic          frame_clk;
  logic          beat0_clk;
  logic          beat1_clk;
  logic          beat2_clk;
  logic          shadow_clk;
  logic          stage_beat0;
  logic          stage_beat1;
  logic          stage_beat2;

  logic          port_valid;
  logic [31:0]   port_data;
  logic [2:1]    port_user;
  logic          port_last;
  logic          port_frame_start;
  logic          port_line_start;
  logic          port_continuation;

  logic          frame_open;
  logic          frame_closed;
  logic          frame_started;
  logic [7:0]    line_count;
  logic [9:0]    beat_count;

  logic [2:0]    config_count;
  logic          staged_geometry_valid;
  logic [4:0]    staged_depth_rows;
  logic [5:0]    staged_tile_columns;
  logic [15:0]   staged_noise_floor;
  logic [7:0]    staged_speckle_low;
  logic [7:0]    staged_speckle_high;
  logic [15:0]   staged_lambda;
  logic [9:0]    staged_min_tissue;
  frame_config_t committed_config;
  frame_config_t shadow_offset;
  frame_config_t active_offset;

  logic          config_beat;
  logic          start_of_frame;
  logic          start_of_line;
  logic          continuation;
  logic          last_line;
  logic          line_full;
  logic          line_last_beat;
  logic          opens_line;
  logic          ends_by_line;
  logic          beyond_line;
  logic          in_line;
  logic          stray;
  logic          ends_normally;
  logic          tlast_error;
  logic          commit;
  logic          reject;
  logic [10:0]   samples_per_line;
  logic [8:0]    lines_per_frame;
  logic [15:0]   lambda_field;
  logic [9:0]    min_tissue_field;

  // port registers (stage 0)
  // The sample beat types are also decoded ahead of their own port registers, because their classification
  // travels to the gain tables at the east end of the die within the same cycle.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_data <= '0;
      port_user <= '0;
      port_last <= 1'b0;
      port_frame_start <= 1'b0;
      port_line_start <= 1'b0;
      port_continuation <= 1'b0;
    end else begin
      port_valid <= s_axis_tvalid;
      port_data <= s_axis_tdata;
      port_user <= s_axis_tuser[2:1];
      port_last <= s_axis_tlast;
      port_frame_start <= s_axis_tvalid & ~s_axis_tuser[2] & s_axis_tuser[0];
      port_line_start <= s_axis_tvalid & ~s_axis_tuser[2] & ~s_axis_tuser[0] & s_axis_tuser[1];
      port_continuation <= s_axis_tvalid & ~s_axis_tuser[2] & ~s_axis_tuser[0] & ~s_axis_tuser[1];
    end
  end

  // configuration is held as its difference from the default, so that a reset to zero gives the default
  assign frame_config = active_offset ^ CONFIG_DEFAULT;

  // beat classification
  assign config_beat = port_valid & port_user[2];
  assign start_of_frame = port_frame_start;
  assign start_of_line = port_line_start;
  assign continuation = port_continuation;

  assign last_line = line_count[7:3] == 5'(frame_config.tile_columns - 6'd1) && line_count[2:0] == 3'd7;
  assign line_full = beat_count == {frame_config.depth_rows, 5'd0};
  assign line_last_beat = beat_count == {frame_config.depth_rows, 5'd0} - 10'd1;

  assign opens_line = start_of_line & frame_open & ~last_line;
  assign ends_by_line = start_of_line & frame_open & last_line;
  assign beyond_line = continuation & frame_open & line_full;
  assign in_line = continuation & frame_open & ~line_full;
  assign ends_normally = in_line & last_line & line_last_beat;
  assign stray = (start_of_line | continuation) & ~frame_open | ends_by_line;

  // the first beat of a line is never its last, since a line holds at least 256 beats
  assign tlast_error = in_line ? port_last != line_last_beat : port_last;

  assign classify_frame_start = start_of_frame;
  assign classify_line_start = opens_line;
  assign classify_in_line = in_line;
  assign classify_stats_swap = start_of_frame & frame_closed & frame_complete;
  assign current_beat = beat_count[8:0];
  assign current_line = line_count;
  assign opening_depth_rows = shadow_offset.depth_rows ^ DEFAULT_DEPTH_ROWS;
  assign opening_tile_columns = shadow_offset.tile_columns ^ DEFAULT_TILE_COLUMNS;

  // stage 1 registers
  // The samples are held twice, once for the squarer lanes at the west end and once for the apply lanes at the east
  // end, and the statistics copy takes only forwarded beats so that synthesis keeps both.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_samples <= '0;
      statistics_samples <= '0;
      beat_frame_start <= 1'b0;
      beat_line_start <= 1'b0;
      beat_last <= 1'b0;
      beat_index <= '0;
      beat_line <= '0;
      frame_end <= 1'b0;
    end else begin
      beat_valid <= start_of_frame | opens_line | in_line;
      beat_samples <= port_data;
      if (start_of_frame | opens_line | in_line) begin
        statistics_samples <= port_data;
      end
      beat_frame_start <= start_of_frame;
      beat_line_start <= port_user[1];
      beat_last <= port_last;
      beat_index <= in_line ? beat_count[8:0] : 9'd0;
      beat_line <= start_of_frame ? 8'd0 : opens_line ? line_count + 8'd1 : line_count;
      frame_end <= ends_normally | ends_by_line;
    end
  end

  // line and frame tracking
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_open <= 1'b0;
      frame_closed <= 1'b0;
      frame_complete <= 1'b0;
      frame_short_line <= 1'b0;
      frame_long_line <= 1'b0;
      frame_tlast_error <= 1'b0;
      line_count <= '0;
      beat_count <= '0;
    end else begin
      if (start_of_frame) begin
        frame_open <= 1'b1;
        frame_closed <= 1'b0;
        frame_complete <= 1'b0;
        frame_short_line <= 1'b0;
        frame_long_line <= 1'b0;
        frame_tlast_error <= tlast_error;
        line_count <= '0;
        beat_count <= 10'd1;
      end else if (opens_line) begin
        frame_short_line <= frame_short_line | ~line_full;
        frame_tlast_error <= frame_tlast_error | tlast_error;
        line_count <= line_count + 8'd1;
        beat_count <= 10'd1;
      end else if (ends_by_line) begin
        frame_open <= 1'b0;
        frame_closed <= 1'b1;
        frame_complete <= 1'b0;
        frame_short_line <= 1'b1;
      end else if (beyond_line) begin
        frame_long_line <= 1'b1;
      end else if (in_line) begin
        frame_tlast_error <= frame_tlast_error | tlast_error;
        beat_count <= beat_count + 10'd1;
        if (ends_normally) begin
          frame_open <= 1'b0;
          frame_closed <= 1'b1;
          frame_complete <= ~frame_short_line & ~frame_long_line;
        end
      end else if (stray) begin
        frame_complete <= 1'b0;
      end
    end
  end

  assign frame_lines = {1'b0, line_count} + 9'd1;

  // frame numbers and the active configuration change only at a start of frame
  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (start_of_frame),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_started <= 1'b0;
      frame_number <= '0;
      active_offset <= '0;
    end else begin
      frame_started <= 1'b1;
      frame_number <= frame_started ? frame_number + 16'd1 : 16'd0;
      active_offset <= shadow_offset;
    end
  end

  // configuration packet parser
  assign samples_per_line = port_data[10:0];
  assign lines_per_frame = port_data[24:16];
  assign lambda_field = port_data[15:0];
  assign min_tissue_field = port_data[25:16];

  assign commit = config_beat & port_last & config_count == 3'd3 & staged_geometry_valid;
  assign reject = config_beat & port_last & ~commit;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      config_count <= '0;
    end else if (config_beat) begin
      if (port_last) begin
        config_count <= '0;
      end else begin
        config_count <= config_count + {2'd0, ~config_count[2]};
      end
    end
  end

  // one clock gate for each beat of the packet
  assign stage_beat0 = config_beat & config_count == 3'd0;
  assign stage_beat1 = config_beat & config_count == 3'd1;
  assign stage_beat2 = config_beat & config_count == 3'd2;

  clock_gate u_beat0_gate (
    .clk         (clk),
    .enable      (stage_beat0),
    .test_enable (test_enable),
    .gated_clk   (beat0_clk)
  );

  clock_gate u_beat1_gate (
    .clk         (clk),
    .enable      (stage_beat1),
    .test_enable (test_enable),
    .gated_clk   (beat1_clk)
  );

  clock_gate u_beat2_gate (
    .clk         (clk),
    .enable      (stage_beat2),
    .test_enable (test_enable),
    .gated_clk   (beat2_clk)
  );

  always_ff @(posedge beat0_clk or negedge reset_n) begin
    if (!reset_n) begin
      staged_geometry_valid <= 1'b0;
      staged_depth_rows <= '0;
      staged_tile_columns <= '0;
    end else begin
      staged_geometry_valid <= samples_per_line[5:0] == 6'd0
                               && samples_per_line[10:6] >= 5'd8
                               && samples_per_line[10:6] <= 5'd16
                               && lines_per_frame[2:0] == 3'd0
                               && lines_per_frame[8:3] >= 6'd8
                               && lines_per_frame[8:3] <= 6'd32;
      staged_depth_rows <= samples_per_line[10:6];
      staged_tile_columns <= lines_per_frame[8:3];
    end
  end

  always_ff @(posedge beat1_clk or negedge reset_n) begin
    if (!reset_n) begin
      staged_noise_floor <= '0;
      staged_speckle_low <= '0;
      staged_speckle_high <= '0;
    end else begin
      staged_noise_floor <= port_data[15:0];
      staged_speckle_low <= port_data[23:16];
      staged_speckle_high <= port_data[31:24];
    end
  end

  always_ff @(posedge beat2_clk or negedge reset_n) begin
    if (!reset_n) begin
      staged_lambda <= '0;
      staged_min_tissue <= '0;
    end else begin
      staged_lambda <= lambda_field < 16'(LAMBDA_MIN) ? 16'(LAMBDA_MIN) : lambda_field > 16'(LAMBDA_MAX) ? 16'(LAMBDA_MAX) : lambda_field;
      staged_min_tissue <= min_tissue_field == 10'd0 ? 10'd1 : min_tissue_field;
    end
  end

  assign committed_config = {
    staged_depth_rows,
    staged_tile_columns,
    staged_noise_floor,
    staged_speckle_low,
    staged_speckle_high,
    staged_lambda,
    staged_min_tissue,
    port_data[15:0]
  };

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (test_enable),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge reset_n) begin
    if (!reset_n) begin
      shadow_offset <= '0;
    end else begin
      shadow_offset <= committed_config ^ CONFIG_DEFAULT;
    end
  end

  // status counts, saturating
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stray_count <= '0;
      cut_count <= '0;
      rejected_count <= '0;
      committed_count <= '0;
    end else if (counts_clear) begin
      stray_count <= {15'd0, stray};
      cut_count <= {7'd0, start_of_frame & frame_open};
      rejected_count <= {7'd0, reject};
      committed_count <= {7'd0, commit};
    end else begin
      stray_count <= stray_count + {15'd0, stray & ~&stray_count};
      cut_count <= cut_count + {7'd0, start_of_frame & frame_open & ~&cut_count};
      rejected_count <= rejected_count + {7'd0, reject & ~&rejected_count};
      committed_count <= committed_count + {7'd0, commit & ~&committed_count};
    end
  end

endmodule
