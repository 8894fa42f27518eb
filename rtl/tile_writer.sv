module tile_writer (
  input  logic        clk,
  input  logic        reset_n,

  // stage 1 beat
  input  logic        beat_valid,
  input  logic [8:0]  beat_index,
  input  logic [7:0]  beat_line,
  input  logic        fill_set,

  // segment sums of the even and odd lanes, final three cycles after the segment's last beat
  input  logic [20:0] even_sum,
  input  logic [36:0] even_squares,
  input  logic [20:0] odd_sum,
  input  logic [36:0] odd_squares,

  // statistics bank access
  output logic        read_request,
  output logic        write_request,
  output logic        access_set,
  output logic        access_bank,
  output logic [7:0]  access_address,
  output logic [63:0] write_data,
  output logic        data_set,
  output logic        data_bank,
  input  logic [63:0] read_data
);

  logic        issue_valid;
  logic        issue_set;
  logic        issue_bank;
  logic [7:0]  issue_address;
  logic [2:0]  issue_row_line;

  logic        wait_valid;
  logic        wait_set;
  logic        wait_bank;
  logic [7:0]  wait_address;
  logic [2:0]  wait_row_line;

  logic        sums_valid;
  logic        sums_set;
  logic        sums_bank;
  logic [7:0]  sums_address;
  logic        sums_first;
  logic        sums_last;
  logic [4:0]  sums_remainder;

  logic        merge_valid;
  logic        merge_first;
  logic        merge_set;
  logic        merge_bank;
  logic [7:0]  merge_address;
  logic [21:0] merge_sum;
  logic [36:0] merge_squares;

  logic        add_valid;
  logic        add_set;
  logic        add_bank;
  logic [7:0]  add_address;
  logic [21:0] add_sum;
  logic [36:0] add_squares;
  logic [63:0] add_word;

  logic [15:0][4:0] remainder;
  logic [21:0] lane_sum;
  logic [1:0]  lane_low;
  logic [38:0] lane_squares;
  logic [2:0]  remainder_round;
  logic [36:0] squares_add;

  // tile of the segment that ends at this beat
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      issue_set <= 1'b0;
      issue_bank <= 1'b0;
      issue_address <= '0;
      issue_row_line <= '0;
    end else begin
      issue_valid <= beat_valid & beat_index[4:0] == 5'd31;
      issue_set <= fill_set;
      issue_bank <= beat_line[3];
      issue_address <= {beat_line[7:4], beat_index[8:5]};
      issue_row_line <= beat_line[2:0];
    end
  end

  // the first line of a tile column overwrites the word, so it is not read
  assign read_request = issue_valid & issue_row_line != 3'd0;

  // wait for the lane sums, and look up the tile's remainder meanwhile
  // A remainder is written only by its own tile's segments, which are at least 32 cycles apart, so it is read a
  // cycle ahead of its use.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      wait_valid <= 1'b0;
      wait_set <= 1'b0;
      wait_bank <= 1'b0;
      wait_address <= '0;
      wait_row_line <= '0;
      sums_valid <= 1'b0;
      sums_set <= 1'b0;
      sums_bank <= 1'b0;
      sums_address <= '0;
      sums_first <= 1'b0;
      sums_last <= 1'b0;
      sums_remainder <= '0;
    end else begin
      wait_valid <= issue_valid;
      wait_set <= issue_set;
      wait_bank <= issue_bank;
      wait_address <= issue_address;
      wait_row_line <= issue_row_line;
      sums_valid <= wait_valid;
      sums_set <= wait_set;
      sums_bank <= wait_bank;
      sums_address <= wait_address;
      sums_first <= wait_row_line == 3'd0;
      sums_last <= wait_row_line == 3'd7;
      sums_remainder <= remainder[wait_address[3:0]];
    end
  end

  // lane merge, with the rounding term in the same add as the lane sums
  assign lane_sum = {1'b0, even_sum} + {1'b0, odd_sum};
  assign lane_low = even_squares[1:0] + odd_squares[1:0];
  assign remainder_round = sums_last ? 3'((sums_remainder + {3'd0, lane_low} + 5'd2) >> 2) : 3'd0;
  assign lane_squares = {1'b0, even_squares} + {1'b0, odd_squares} + {33'd0, remainder_round, 2'd0};
  assign squares_add = 37'(lane_squares >> 2);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      remainder <= '0;
    end else if (sums_valid) begin
      if (sums_first) begin
        remainder[sums_address[3:0]] <= {3'd0, lane_low};
      end else begin
        remainder[sums_address[3:0]] <= sums_remainder + {3'd0, lane_low};
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
      merge_first <= 1'b0;
      merge_set <= 1'b0;
      merge_bank <= 1'b0;
      merge_address <= '0;
      merge_sum <= '0;
      merge_squares <= '0;
    end else begin
      merge_valid <= sums_valid;
      merge_first <= sums_first;
      merge_set <= sums_set;
      merge_bank <= sums_bank;
      merge_address <= sums_address;
      merge_sum <= lane_sum;
      merge_squares <= squares_add;
    end
  end

  // read-modify-write: the stored word is taken from the read registers, then added in the next cycle
  // The macro keeps its read data until the bank's next access, which is this segment's own write, so the read
  // registers still hold the word one cycle after the read has landed.
  assign data_set = merge_set;
  assign data_bank = merge_bank;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      add_valid <= 1'b0;
      add_set <= 1'b0;
      add_bank <= 1'b0;
      add_address <= '0;
      add_sum <= '0;
      add_squares <= '0;
      add_word <= '0;
    end else begin
      add_valid <= merge_valid;
      add_set <= merge_set;
      add_bank <= merge_bank;
      add_address <= merge_address;
      add_sum <= merge_sum;
      add_squares <= merge_squares;
      add_word <= merge_first ? 64'd0 : read_data;
    end
  end

  assign write_request = add_valid;
  assign write_data[24:0] = add_word[24:0] + {3'd0, add_sum};
  assign write_data[63:25] = add_word[63:25] + {2'd0, add_squares};

  assign access_set = write_request ? add_set : issue_set;
  assign access_bank = write_request ? add_bank : issue_bank;
  assign access_address = write_request ? add_address : issue_address;

endmodule
