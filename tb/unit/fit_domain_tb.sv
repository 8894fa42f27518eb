// Unit bench of the fit domain against the reference model's fit dumps, which python3 model/dump_fit.py writes.
// build with verilator --binary --timing -GKNOTS=16 --top-module fit_domain_tb rtl/gain_optimizer_pkg.sv rtl/fit_pkg.sv
//   rtl/clock_gate.sv rtl/fit_multiplier.sv rtl/fit_divider.sv rtl/fit_vector.sv rtl/fit_matrix.sv rtl/knot_map.sv
//   rtl/log2_unit.sv rtl/segmenter.sv rtl/fit_sequencer.sv rtl/fit_engine.sv rtl/table_writer.sv rtl/fit_domain.sv
//   tb/unit/kit_cells.sv tb/unit/fit_domain_tb.sv, then obj_dir/Vfit_domain_tb +case=td16_tc32_k16 [+next=NAME]
`timescale 1ns / 1ps

module fit_domain_tb;

  import fit_pkg::*;

  parameter int KNOTS = 16;

  localparam real PERIOD_NS = 14.54;
  localparam int WATCHDOG_CYCLES = 40000;

  logic         clk = 1'b0;
  logic         reset_n = 1'b0;
  logic         start_toggle = 1'b0;
  logic [4:0]   td;
  logic [5:0]   tc;
  logic [15:0]  noise_floor;
  logic [7:0]   speckle_low;
  logic [7:0]   speckle_high;
  logic [15:0]  lambda;
  logic [9:0]   min_tissue;
  logic [15:0]  target;
  logic [15:0]  frame_number;
  logic         stats_read;
  logic [7:0]   stats_address;
  logic [127:0] stats_data = '0;
  logic         table_write;
  logic         table_lateral;
  logic [7:0]   table_address;
  logic [63:0]  table_data;
  logic         done_toggle;
  logic [1:0]   outcome;
  logic [9:0]   tissue_count;
  logic [9:0]   anechoic_count;
  logic [4:0]   pivot_index;
  logic [15:0]  done_frame_number;
  logic [4:0]   done_td;
  logic [5:0]   done_tc;

  fit_domain #(
    .DEPTH_KNOTS (KNOTS)
  ) dut (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_enable       (1'b0),
    .start_toggle      (start_toggle),
    .td                (td),
    .tc                (tc),
    .noise_floor       (noise_floor),
    .speckle_low       (speckle_low),
    .speckle_high      (speckle_high),
    .lambda            (lambda),
    .min_tissue        (min_tissue),
    .target            (target),
    .frame_number      (frame_number),
    .stats_read        (stats_read),
    .stats_address     (stats_address),
    .stats_data        (stats_data),
    .table_write       (table_write),
    .table_lateral     (table_lateral),
    .table_address     (table_address),
    .table_data        (table_data),
    .done_toggle       (done_toggle),
    .outcome           (outcome),
    .tissue_count      (tissue_count),
    .anechoic_count    (anechoic_count),
    .pivot_index       (pivot_index),
    .done_frame_number (done_frame_number),
    .done_td           (done_td),
    .done_tc           (done_tc)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // reference values, keyed by "name i j"
  longint       expected [string];
  logic [127:0] statistics [256];
  logic [63:0]  depth_expected [int];
  logic [63:0]  lateral_expected [int];
  logic [63:0]  depth_seen [int];
  logic [63:0]  lateral_seen [int];
  int           errors = 0;
  int           checks = 0;
  int           cycle = 0;
  string        case_name;
  string        dumps;

  function automatic string key(string name, int first, int second);
    return $sformatf("%s %0d %0d", name, first, second);
  endfunction

  task automatic check(string name, int first, int second, longint actual);
    string entry;
    entry = key(name, first, second);
    checks++;
    if (!expected.exists(entry)) begin
      $display("ERROR no reference for %s", entry);
      errors++;
    end else if (expected[entry] != actual) begin
      if (errors < 20) begin
        $display("ERROR %s: got %0d, expected %0d", entry, actual, expected[entry]);
      end
      errors++;
    end
  endtask

  task automatic load_case();
    int    file;
    int    code;
    string name;
    int    first;
    int    second;
    longint value;
    logic [75:0] write_word;
    string path;

    path = {dumps, "/", case_name};
    $readmemh({path, ".stats.hex"}, statistics);

    file = $fopen({path, ".params"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s.params", path);
    end
    while (!$feof(file)) begin
      code = $fscanf(file, "%s %d\n", name, value);
      if (code == 2) begin
        expected[key(name, -1, -1)] = value;
      end
    end
    $fclose(file);

    file = $fopen({path, ".dump"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s.dump", path);
    end
    while (!$feof(file)) begin
      code = $fscanf(file, "%s %d %d %d\n", name, first, second, value);
      if (code == 4) begin
        expected[key(name, first, second)] = value;
      end
    end
    $fclose(file);

    file = $fopen({path, ".tables.hex"}, "r");
    while (file != 0 && !$feof(file)) begin
      code = $fscanf(file, "%h\n", write_word);
      if (code == 1) begin
        if (write_word[72]) begin
          lateral_expected[int'(write_word[71:64])] = write_word[63:0];
        end else begin
          depth_expected[int'(write_word[71:64])] = write_word[63:0];
        end
      end
    end
    if (file != 0) begin
      $fclose(file);
    end
  endtask

  // statistics port: data for a read issued at fit edge n is stable before edge n+2
  logic       read_seen = 1'b0;
  logic [7:0] read_address_seen;

  always @(posedge clk) begin
    read_seen <= stats_read;
    read_address_seen <= stats_address;
    if (stats_read && (stats_address[3:0] >= td || {stats_address[7:4], 1'b0} >= tc)) begin
      $display("ERROR read outside the geometry at address %02x", stats_address);
      errors++;
    end
  end

  always @(negedge clk) begin
    if (read_seen) begin
      stats_data <= statistics[read_address_seen];
    end
  end

  // table writes
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (table_write) begin
      if (table_lateral) begin
        if (lateral_seen.exists(int'(table_address))) begin
          $display("ERROR lateral word %0d written twice", table_address);
          errors++;
        end
        lateral_seen[int'(table_address)] = table_data;
      end else begin
        if (depth_seen.exists(int'(table_address))) begin
          $display("ERROR depth word %0d written twice", table_address);
          errors++;
        end
        depth_seen[int'(table_address)] = table_data;
      end
    end
  end

  // intermediate results, read from the storage once each step has settled
  typedef enum logic [3:0] {
    SNAP_NONE,
    SNAP_BUILT,
    SNAP_FACTORED,
    SNAP_FORWARD,
    SNAP_SCALED,
    SNAP_LEVEL,
    SNAP_ROWS
  } snap_t;

  function automatic longint signed32(logic [31:0] value);
    return longint'($signed(value));
  endfunction

  function automatic logic [31:0] matrix_word(int row, int column);
    int word;
    word = row * KNOTS - row * (row - 1) / 2 + column - row;
    return dut.u_fit_engine.u_matrix.words[word];
  endfunction

  task automatic check_segmentation();
    int rows;
    int columns;
    int first_slot;
    rows = int'(td);
    columns = int'(tc);
    first_slot = 32 - columns - columns % 2;
    for (int d = 0; d < rows; d++) begin
      for (int c = 0; c < columns; c++) begin
        check("label", d, c, (dut.u_segmenter.mask[d][first_slot + c]) ? 2 :
              expected[key("label", d, c)] == 2 ? -1 : expected[key("label", d, c)]);
      end
      check("row_count", d, 0, longint'(dut.u_segmenter.row_count[d]));
      check("row_sum", d, 0, longint'($signed(dut.u_segmenter.row_sum[d])));
      check("row_knot", d, 0, longint'(dut.u_fit_engine.row_knot[d]));
      check("row_w1", d, 0, longint'(dut.u_fit_engine.row_weight[d]));
    end
    for (int c = 0; c < columns; c++) begin
      check("column_sum", c, 0, longint'($signed(dut.u_segmenter.column_sums[first_slot + c])));
      check("reciprocal", c, 0, longint'(dut.u_segmenter.reciprocals[first_slot + c]));
      check("column_count", c, 0, longint'(dut.u_segmenter.column_counts[first_slot + c]));
    end
    // empty slot above an odd last column
    if (columns % 2 == 1) begin
      checks++;
      for (int d = 0; d < rows; d++) begin
        if (dut.u_segmenter.mask[d][31]) begin
          $display("ERROR tissue in the empty slot of row %0d", d);
          errors++;
        end
      end
      if (dut.u_segmenter.column_counts[31] != '0 || dut.u_segmenter.column_sums[31] != '0
          || dut.u_segmenter.reciprocals[31] != '0) begin
        $display("ERROR empty slot holds count %0d", dut.u_segmenter.column_counts[31]);
        errors++;
      end
    end
    check("tissue", 0, 0, longint'(dut.u_segmenter.tissue_total));
    check("tissue_sum", 0, 0, longint'($signed(dut.u_segmenter.tissue_sum)));
    check("anechoic", 0, 0, longint'(dut.u_segmenter.anechoic_total));
    check("ustep", 0, 0, longint'(dut.u_fit_engine.knot_step));
  endtask

  task automatic check_snapshot(snap_t snap);
    case (snap)
      SNAP_BUILT: begin
        check("inverse_total", 0, 0, longint'(dut.u_fit_engine.inverse_total));
        for (int k = 0; k < KNOTS; k++) begin
          for (int l = k; l < KNOTS; l++) begin
            check("M", k, l, signed32(matrix_word(k, l)));
          end
          check("h", k, 0, signed32(dut.u_fit_engine.u_level2.words[k]));
        end
        for (int d = 0; d < int'(td); d++) begin
          check("g", d, 0, signed32(dut.u_fit_engine.u_level0.words[d]));
        end
      end
      SNAP_FACTORED: begin
        for (int j = 0; j < KNOTS; j++) begin
          check("D", j, 0, signed32(dut.u_fit_engine.u_level1.words[j]));
          check("invD", j, 0, signed32(matrix_word(j, j)));
          for (int i = j + 1; i < KNOTS; i++) begin
            check("L", i, j, signed32(matrix_word(j, i)));
          end
        end
      end
      SNAP_FORWARD: begin
        for (int k = 0; k < KNOTS; k++) begin
          check("z", k, 0, signed32(dut.u_fit_engine.u_level1.words[k]));
        end
      end
      SNAP_SCALED: begin
        for (int k = 0; k < KNOTS; k++) begin
          check("v", k, 0, signed32(dut.u_fit_engine.u_level2.words[k]));
        end
      end
      SNAP_LEVEL: begin
        for (int k = 0; k < KNOTS; k++) begin
          check("f", k, 0, signed32(dut.u_fit_engine.u_level1.words[k]));
        end
      end
      SNAP_ROWS: begin
        for (int d = 0; d < int'(td); d++) begin
          check("F", d, 0, signed32(dut.u_fit_engine.u_level0.words[d]));
        end
      end
      default: begin
      end
    endcase
  endtask

  snap_t armed = SNAP_NONE;
  string last_state = "IDLE";
  int    column_index;

  always @(posedge clk) begin
    string state;
    state = dut.u_fit_engine.u_sequencer.state.name();
    if (state != last_state) begin
      if (last_state == "BUILD_LAST") begin
        armed <= SNAP_BUILT;
      end
      case (state)
        "INVERT":    check_segmentation();
        "FORWARD":   armed <= SNAP_FACTORED;
        "SCALE":     armed <= SNAP_FORWARD;
        "BACK":      armed <= SNAP_SCALED;
        "ROW_LEVEL": armed <= SNAP_LEVEL;
        "LATERAL":   armed <= SNAP_ROWS;
        default: begin
        end
      endcase
    end
    last_state = state;
    if (armed != SNAP_NONE && dut.u_fit_engine.op.valid) begin
      check_snapshot(armed);
      armed <= SNAP_NONE;
    end
    if (dut.u_fit_engine.column_valid) begin
      column_index = int'(dut.u_fit_engine.column_slot) - (32 - int'(tc) - int'(tc[0]));
      if (column_index < int'(tc)) begin
        check("b", column_index, 0, signed32(dut.u_fit_engine.result));
      end
    end
  end

  task automatic run_fit();
    int start_cycle;
    int fit_cycles;
    int expected_outcome;

    expected.delete();
    depth_expected.delete();
    lateral_expected.delete();
    depth_seen.delete();
    lateral_seen.delete();
    load_case();
    if (expected[key("knots", -1, -1)] != KNOTS) begin
      $fatal(1, "case %s is for K=%0d, the bench is built for K=%0d", case_name, expected[key("knots", -1, -1)], KNOTS);
    end
    td = 5'(expected[key("rows", -1, -1)]);
    tc = 6'(expected[key("columns", -1, -1)]);
    noise_floor = 16'(expected[key("noise_floor", -1, -1)]);
    speckle_low = 8'(expected[key("speckle_low", -1, -1)]);
    speckle_high = 8'(expected[key("speckle_high", -1, -1)]);
    lambda = 16'(expected[key("weight", -1, -1)]);
    min_tissue = 10'(expected[key("min_tissue", -1, -1)]);
    target = 16'(expected[key("target", -1, -1)]);
    frame_number = 16'(expected[key("frame_number", -1, -1)]);

    repeat (5) @(posedge clk);
    start_toggle <= ~start_toggle;
    start_cycle = cycle;

    fork
      begin
        @(done_toggle);
      end
      begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        $display("ERROR watchdog: no done after %0d cycles", WATCHDOG_CYCLES);
        $display("BENCH FAIL");
        $finish;
      end
    join_any
    disable fork;
    fit_cycles = cycle - start_cycle;
    repeat (4) @(posedge clk);

    expected_outcome = int'(expected[key("outcome", 0, 0)]);
    check("outcome", 0, 0, longint'(outcome));
    check("tissue", 0, 0, longint'(tissue_count));
    check("anechoic", 0, 0, longint'(anechoic_count));
    if (expected_outcome == 3) begin
      check("pivot_index", 0, 0, longint'(pivot_index));
    end
    if (done_frame_number != frame_number || done_td != td || done_tc != tc) begin
      $display("ERROR echoes: frame %0d td %0d tc %0d", done_frame_number, done_td, done_tc);
      errors++;
    end

    // every gain word written, and nothing else
    if (depth_seen.size() != depth_expected.size() || lateral_seen.size() != lateral_expected.size()) begin
      $display("ERROR %0d depth and %0d lateral words written, expected %0d and %0d",
               depth_seen.size(), lateral_seen.size(), depth_expected.size(), lateral_expected.size());
      errors++;
    end
    foreach (depth_expected[address]) begin
      checks++;
      if (!depth_seen.exists(address) || depth_seen[address] !== depth_expected[address]) begin
        if (errors < 20) begin
          $display("ERROR depth word %0d: got %016x, expected %016x", address,
                   depth_seen.exists(address) ? depth_seen[address] : 64'hx, depth_expected[address]);
        end
        errors++;
      end
    end
    foreach (lateral_expected[address]) begin
      checks++;
      if (!lateral_seen.exists(address) || lateral_seen[address] !== lateral_expected[address]) begin
        if (errors < 20) begin
          $display("ERROR lateral word %0d: got %016x, expected %016x", address,
                   lateral_seen.exists(address) ? lateral_seen[address] : 64'hx, lateral_expected[address]);
        end
        errors++;
      end
    end

    $display("FIGURE fit_cycles %0d", fit_cycles);
    $display("case %s K=%0d Td=%0d Tc=%0d outcome %0d: %0d checks, %0d errors so far", case_name, KNOTS, td, tc,
             outcome, checks, errors);
  endtask

  // +case=NAME runs one fit; +next=NAME runs a second one on the same state, without a reset
  initial begin
    string next_case;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "td16_tc32_k16";
    end
    if (!$value$plusargs("dumps=%s", dumps)) begin
      dumps = "build/model/fit";
    end
    repeat (3) @(posedge clk);
    reset_n <= 1'b1;
    run_fit();
    if ($value$plusargs("next=%s", next_case)) begin
      case_name = next_case;
      run_fit();
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
