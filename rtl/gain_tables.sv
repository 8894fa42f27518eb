module gain_tables (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          test_enable,
  input  logic          fit_phase,

  // beat in classification (stage 1), with the line and beat counts of the open frame before it
  input  logic          classify_frame_start,
  input  logic          classify_line_start,
  input  logic          classify_in_line,
  input  logic [8:0]    current_beat,
  input  logic [7:0]    current_line,
  input  logic [4:0]    opening_depth_rows,
  input  logic [5:0]    opening_tile_columns,

  // gains of the beat in stage 2
  output logic [15:0]   depth_gain_even,
  output logic [15:0]   depth_gain_odd,
  output logic [15:0]   line_gain,
  output logic          frame_uses_gains,

  // fit domain
  input  logic          table_write,
  input  logic          table_lateral,
  input  logic [7:0]    table_address,
  input  logic [63:0]   table_data,
  input  logic          done_toggle,
  input  logic [1:0]    done_outcome,
  input  logic [4:0]    done_depth_rows,
  input  logic [5:0]    done_tile_columns,
  output logic          fit_done
);

  logic             depth_previous_clk;
  logic             lateral_previous_clk;
  logic             line_gain_clk;
  logic             active_bank;
  logic             has_table;
  logic             table_pending;
  logic [4:0]       pending_depth_rows;
  logic [5:0]       pending_tile_columns;
  logic [4:0]       table_depth_rows;
  logic [5:0]       table_tile_columns;
  logic             done_sampled;

  logic             swap;
  logic             start_bank;
  logic             next_active_bank;
  logic             next_has_table;
  logic [4:0]       next_depth_rows;
  logic [5:0]       next_tile_columns;
  logic             start_uses_gains;
  logic             next_uses_gains;
  logic             depth_read;
  logic [7:0]       depth_read_address;
  logic             lateral_read;
  logic [7:0]       lateral_read_address;
  logic             take_write;
  logic [1:0]       depth_write_bank;
  logic [1:0]       lateral_write_bank;

  logic [1:0]       depth_enable;
  logic [1:0]       depth_write;
  logic [1:0][7:0]  depth_address;
  logic [1:0]       lateral_enable;
  logic [1:0]       lateral_write;
  logic [1:0][7:0]  lateral_address;
  logic [1:0][63:0] depth_write_data;
  logic [1:0][15:0] lateral_write_data;

  logic [1:0][63:0] depth_read_data;
  logic [1:0][63:0] depth_read_register;
  logic [1:0]       depth_landing;
  logic [1:0]       depth_landing_odd;
  logic [1:0]       depth_tag;
  logic [63:0]      depth_previous;
  logic [1:0][63:0] depth_word0;

  logic [1:0][15:0] lateral_read_data;
  logic [1:0][15:0] lateral_read_register;
  logic [1:0]       lateral_landing;
  logic [1:0]       lateral_landing_odd;
  logic [1:0]       lateral_tag;
  logic [15:0]      lateral_previous;
  logic [1:0][15:0] line_gain0;
  logic [1:0][15:0] line_gain1;
  logic [15:0]      line_gain_current;

  logic [1:0]       depth_tag_next;
  logic [1:0]       lateral_tag_next;
  logic             line_depth_read;
  logic             line_lateral_read;
  logic [4:0]       beat_source;
  logic [6:0]       line_source;
  logic [9:0]       depth_choice_next;
  logic [7:0]       line_choice_next;
  logic [9:0]       depth_choice;
  logic [7:0]       line_choice;
  logic             line_first;
  logic [4:0][63:0] depth_sources;
  logic [7:0][15:0] line_sources;
  logic [31:0]      depth_pair;
  logic [15:0]      line_gain_selected;

  // fit completion, sampled on the core edge after each fit edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      done_sampled <= 1'b0;
      fit_done <= 1'b0;
    end else begin
      fit_done <= ~fit_phase & (done_toggle != done_sampled);
      if (!fit_phase) begin
        done_sampled <= done_toggle;
      end
    end
  end

  // buffer swap at a start of frame
  // Every term below is formed from registers, and the beat type only picks among them at the end, because the
  // port registers sit at the far edge of the die.
  assign swap = classify_frame_start & table_pending;
  assign start_bank = active_bank ^ table_pending;
  assign next_active_bank = active_bank ^ swap;
  assign next_has_table = has_table | swap;
  assign next_depth_rows = swap ? pending_depth_rows : table_depth_rows;
  assign next_tile_columns = swap ? pending_tile_columns : table_tile_columns;
  assign start_uses_gains = table_pending ? pending_depth_rows == opening_depth_rows
                                            && pending_tile_columns == opening_tile_columns
                                          : has_table
                                            && table_depth_rows == opening_depth_rows
                                            && table_tile_columns == opening_tile_columns;
  assign next_uses_gains = classify_frame_start ? start_uses_gains : frame_uses_gains;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active_bank <= 1'b0;
      has_table <= 1'b0;
      table_pending <= 1'b0;
      pending_depth_rows <= '0;
      pending_tile_columns <= '0;
      table_depth_rows <= '0;
      table_tile_columns <= '0;
      frame_uses_gains <= 1'b0;
    end else begin
      active_bank <= next_active_bank;
      has_table <= next_has_table;
      table_depth_rows <= next_depth_rows;
      table_tile_columns <= next_tile_columns;
      frame_uses_gains <= next_uses_gains;
      if (!fit_phase && done_toggle != done_sampled && done_outcome == 2'd1) begin
        table_pending <= 1'b1;
        pending_depth_rows <= done_depth_rows;
        pending_tile_columns <= done_tile_columns;
      end else if (swap) begin
        table_pending <= 1'b0;
      end
    end
  end

  // an even beat prefetches the word after its own, and a line start the line gain two lines on
  assign line_depth_read = frame_uses_gains & ~current_beat[0]
                           & current_beat[8:1] != {4'(table_depth_rows - 5'd1), 4'hf};
  assign line_lateral_read = frame_uses_gains & {1'b0, current_line} + 9'd3 < {table_tile_columns, 3'd0};

  assign depth_read = classify_frame_start & start_uses_gains
                      | classify_line_start & frame_uses_gains
                      | classify_in_line & line_depth_read;
  assign depth_read_address = classify_in_line ? current_beat[8:1] + 8'd1 : 8'd1;
  assign lateral_read = classify_frame_start & start_uses_gains
                        | classify_line_start & line_lateral_read;
  assign lateral_read_address = classify_frame_start ? 8'd2 : current_line + 8'd3;

  // table writes go to the back buffer
  assign take_write = table_write & ~fit_phase;
  assign depth_write_bank[0] = take_write & ~table_lateral & active_bank;
  assign depth_write_bank[1] = take_write & ~table_lateral & ~active_bank;
  assign lateral_write_bank[0] = take_write & table_lateral & active_bank;
  assign lateral_write_bank[1] = take_write & table_lateral & ~active_bank;

  // macro input registers
  // Each macro has its own write data register at its pins, loaded only by its own writes.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      depth_enable <= '0;
      depth_write <= '0;
      depth_address <= '0;
      lateral_enable <= '0;
      lateral_write <= '0;
      lateral_address <= '0;
      depth_write_data <= '0;
      lateral_write_data <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        depth_enable[bank] <= depth_write_bank[bank] | depth_read & next_active_bank == 1'(bank);
        depth_write[bank] <= depth_write_bank[bank];
        depth_address[bank] <= depth_write_bank[bank] ? table_address : depth_read_address;
        lateral_enable[bank] <= lateral_write_bank[bank] | lateral_read & next_active_bank == 1'(bank);
        lateral_write[bank] <= lateral_write_bank[bank];
        lateral_address[bank] <= lateral_write_bank[bank] ? table_address : lateral_read_address;
        if (depth_write_bank[bank]) begin
          depth_write_data[bank] <= table_data;
        end
        if (lateral_write_bank[bank]) begin
          lateral_write_data[bank] <= table_data[15:0];
        end
      end
    end
  end

  sram_256x64 u_depth0 (
    .clk        (clk),
    .enable     (depth_enable[0]),
    .write      (depth_write[0]),
    .address    (depth_address[0]),
    .write_data (depth_write_data[0]),
    .read_data  (depth_read_data[0])
  );

  sram_256x64 u_depth1 (
    .clk        (clk),
    .enable     (depth_enable[1]),
    .write      (depth_write[1]),
    .address    (depth_address[1]),
    .write_data (depth_write_data[1]),
    .read_data  (depth_read_data[1])
  );

  sram_256x16 u_lateral0 (
    .clk        (clk),
    .enable     (lateral_enable[0]),
    .write      (lateral_write[0]),
    .address    (lateral_address[0]),
    .write_data (lateral_write_data[0]),
    .read_data  (lateral_read_data[0])
  );

  sram_256x16 u_lateral1 (
    .clk        (clk),
    .enable     (lateral_enable[1]),
    .write      (lateral_write[1]),
    .address    (lateral_address[1]),
    .write_data (lateral_write_data[1]),
    .read_data  (lateral_read_data[1])
  );

  // first words of each table, taken from the fit's writes so that a swap needs no read
  for (genvar bank = 0; bank < 2; bank++) begin : g_first_words
    logic        word0_clk;
    logic        gain0_clk;
    logic        gain1_clk;
    logic [63:0] word0;
    logic [15:0] gain0;
    logic [15:0] gain1;

    clock_gate u_word0_gate (
      .clk         (clk),
      .enable      (depth_write_bank[bank] & table_address == 8'd0),
      .test_enable (test_enable),
      .gated_clk   (word0_clk)
    );

    clock_gate u_gain0_gate (
      .clk         (clk),
      .enable      (lateral_write_bank[bank] & table_address == 8'd0),
      .test_enable (test_enable),
      .gated_clk   (gain0_clk)
    );

    clock_gate u_gain1_gate (
      .clk         (clk),
      .enable      (lateral_write_bank[bank] & table_address == 8'd1),
      .test_enable (test_enable),
      .gated_clk   (gain1_clk)
    );

    always_ff @(posedge word0_clk or negedge reset_n) begin
      if (!reset_n) begin
        word0 <= '0;
      end else begin
        word0 <= table_data;
      end
    end

    always_ff @(posedge gain0_clk or negedge reset_n) begin
      if (!reset_n) begin
        gain0 <= '0;
      end else begin
        gain0 <= table_data[15:0];
      end
    end

    always_ff @(posedge gain1_clk or negedge reset_n) begin
      if (!reset_n) begin
        gain1 <= '0;
      end else begin
        gain1 <= table_data[15:0];
      end
    end

    assign depth_word0[bank] = word0;
    assign line_gain0[bank] = gain0;
    assign line_gain1[bank] = gain1;
  end

  // read registers at the macro pins, loaded every cycle since the macro output holds between reads
  always_ff @(posedge clk) begin
    depth_read_register <= depth_read_data;
    lateral_read_register <= lateral_read_data;
  end

  // a read register holds the word of a beat or the word after it, and the previous word is kept
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      depth_landing <= '0;
      depth_landing_odd <= '0;
      depth_tag <= '0;
      lateral_landing <= '0;
      lateral_landing_odd <= '0;
      lateral_tag <= '0;
    end else begin
      depth_landing <= depth_enable & ~depth_write;
      depth_landing_odd <= {depth_address[1][0], depth_address[0][0]};
      depth_tag <= depth_tag_next;
      lateral_landing <= lateral_enable & ~lateral_write;
      lateral_landing_odd <= {lateral_address[1][0], lateral_address[0][0]};
      lateral_tag <= lateral_tag_next;
    end
  end

  clock_gate u_depth_previous_gate (
    .clk         (clk),
    .enable      (|depth_landing),
    .test_enable (test_enable),
    .gated_clk   (depth_previous_clk)
  );

  clock_gate u_lateral_previous_gate (
    .clk         (clk),
    .enable      (|lateral_landing),
    .test_enable (test_enable),
    .gated_clk   (lateral_previous_clk)
  );

  // reads land on one bank at a time
  always_ff @(posedge depth_previous_clk or negedge reset_n) begin
    if (!reset_n) begin
      depth_previous <= '0;
    end else begin
      depth_previous <= depth_read_register[depth_landing[1]];
    end
  end

  always_ff @(posedge lateral_previous_clk or negedge reset_n) begin
    if (!reset_n) begin
      lateral_previous <= '0;
    end else begin
      lateral_previous <= lateral_read_register[lateral_landing[1]];
    end
  end

  // one-hot selects for stage 2, decided with the beat's classification from the tags the read registers will hold
  assign depth_tag_next = (depth_landing & depth_landing_odd) | (~depth_landing & depth_tag);
  assign lateral_tag_next = (lateral_landing & lateral_landing_odd) | (~lateral_landing & lateral_tag);

  always_comb begin
    if (current_beat[8:1] == 8'd0) begin
      beat_source = 5'(1) << active_bank;
    end else if (depth_tag_next[active_bank] == current_beat[1]) begin
      beat_source = 5'(4) << active_bank;
    end else begin
      beat_source = 5'b10000;
    end
    if (current_line == 8'd0) begin
      line_source = 7'(4) << active_bank;
    end else if (lateral_tag_next[active_bank] != current_line[0]) begin
      line_source = 7'(16) << active_bank;
    end else begin
      line_source = 7'b1000000;
    end
  end

  always_comb begin
    depth_choice_next = '0;
    line_choice_next = '0;
    if (classify_frame_start) begin
      depth_choice_next[2 * start_bank] = start_uses_gains;
      line_choice_next[3'(start_bank)] = start_uses_gains;
    end else if (classify_line_start) begin
      depth_choice_next[2 * active_bank] = frame_uses_gains;
      line_choice_next[6:0] = frame_uses_gains ? line_source : 7'd0;
    end else if (classify_in_line) begin
      for (int source = 0; source < 5; source++) begin
        depth_choice_next[2 * source + 1] = frame_uses_gains && beat_source[source] && current_beat[0];
        depth_choice_next[2 * source] = frame_uses_gains && beat_source[source] && !current_beat[0];
      end
      line_choice_next[7] = frame_uses_gains;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      depth_choice <= '0;
      line_choice <= '0;
      line_first <= 1'b0;
    end else begin
      depth_choice <= depth_choice_next;
      line_choice <= line_choice_next;
      line_first <= classify_frame_start | classify_line_start;
    end
  end

  // gain selection for the beat in stage 2, where depth choice bit 2 * source + half picks one half of a word
  assign depth_sources = {depth_previous, depth_read_register[1], depth_read_register[0],
                          depth_word0[1], depth_word0[0]};
  assign line_sources = {line_gain_current, lateral_previous, lateral_read_register[1], lateral_read_register[0],
                         line_gain1[1], line_gain1[0], line_gain0[1], line_gain0[0]};

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      logic [9:0] halves;
      for (int source = 0; source < 5; source++) begin
        halves[2 * source] = depth_sources[source][bit_index];
        halves[2 * source + 1] = depth_sources[source][32 + bit_index];
      end
      depth_pair[bit_index] = |(halves & depth_choice);
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      logic [7:0] gains;
      for (int source = 0; source < 8; source++) begin
        gains[source] = line_sources[source][bit_index];
      end
      line_gain_selected[bit_index] = |(gains[6:0] & line_choice[6:0]);
      line_gain[bit_index] = |(gains & line_choice);
    end
  end

  clock_gate u_line_gain_gate (
    .clk         (clk),
    .enable      (line_first),
    .test_enable (test_enable),
    .gated_clk   (line_gain_clk)
  );

  always_ff @(posedge line_gain_clk or negedge reset_n) begin
    if (!reset_n) begin
      line_gain_current <= '0;
    end else begin
      line_gain_current <= line_gain_selected;
    end
  end

  assign depth_gain_even = depth_pair[15:0];
  assign depth_gain_odd = depth_pair[31:16];

endmodule
