module stats_banks
  import gain_optimizer_pkg::*;
(
  input  logic          clk,
  input  logic          reset_n,
  input  logic          test_enable,
  input  logic          fit_phase,

  // tile writer access to the fill set
  input  logic          read_request,
  input  logic          write_request,
  input  logic          access_set,
  input  logic          access_bank,
  input  logic [7:0]    access_address,
  input  logic [63:0]   write_data,
  input  logic          data_set,
  input  logic          data_bank,
  output logic [63:0]   read_data,
  output logic          fill_set,

  // set swap at a start of frame
  input  logic          stats_swap,
  input  frame_config_t frame_config,
  input  logic [15:0]   frame_number,

  // fit domain
  input  logic          fit_read,
  input  logic [7:0]    fit_address,
  output logic [127:0]  fit_data,
  output logic          start_toggle,
  output frame_config_t fit_config,
  output logic [15:0]   fit_frame_number
);

  logic             swap_clk;
  logic [1:0]       set_access;
  logic [3:0]       bank_access;
  logic [1:0]       fit_access;
  logic [3:0][7:0]  bank_address;
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][63:0] bank_write_data;
  logic [3:0][63:0] bank_read_data;
  logic [3:0][63:0] read_register;
  logic             start_pending;
  logic [2:0]       start_delay;

  // set and bank decode; the fit reads both banks of the other set
  assign set_access[0] = (read_request | write_request) & ~access_set;
  assign set_access[1] = (read_request | write_request) & access_set;
  assign bank_access[0] = set_access[0] & ~access_bank;
  assign bank_access[1] = set_access[0] & access_bank;
  assign bank_access[2] = set_access[1] & ~access_bank;
  assign bank_access[3] = set_access[1] & access_bank;

  // fit requests are taken on the core edge after each fit edge
  assign fit_access[0] = fit_read & ~fit_phase & fill_set;
  assign fit_access[1] = fit_read & ~fit_phase & ~fill_set;

  // macro input registers
  // Every macro has its own address and write data registers, placed at its pins, because one register driving
  // the same pin of two or four macros missed the slew limit. Write data loads only on a write to its bank, which
  // also keeps the copies from being merged in synthesis.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_address <= '0;
      bank_enable <= '0;
      bank_write <= '0;
      bank_write_data <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_address[bank] <= bank_access[bank] ? access_address : fit_address;
        bank_enable[bank] <= bank_access[bank] | fit_access[bank / 2];
        bank_write[bank] <= bank_access[bank] & write_request;
        if (bank_access[bank] & write_request) begin
          bank_write_data[bank] <= write_data;
        end
      end
    end
  end

  sram_256x64 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  sram_256x64 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  sram_256x64 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  sram_256x64 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  // read registers at the macro pins, loaded every cycle since the macro output holds between reads
  always_ff @(posedge clk) begin
    read_register <= bank_read_data;
  end

  assign read_data = read_register[{data_set, data_bank}];
  assign fit_data = fill_set ? {read_register[1], read_register[0]} : {read_register[3], read_register[2]};

  // set swap and the fit's parameters
  clock_gate u_swap_gate (
    .clk         (clk),
    .enable      (stats_swap),
    .test_enable (test_enable),
    .gated_clk   (swap_clk)
  );

  always_ff @(posedge swap_clk or negedge reset_n) begin
    if (!reset_n) begin
      fill_set <= 1'b0;
      fit_config <= '0;
      fit_frame_number <= '0;
    end else begin
      fill_set <= ~fill_set;
      fit_config <= frame_config;
      fit_frame_number <= frame_number;
    end
  end

  // start once the last tile write of the frame has landed, on an edge the fit clock does not have
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      start_pending <= 1'b0;
      start_delay <= '0;
      start_toggle <= 1'b0;
    end else if (stats_swap) begin
      start_pending <= 1'b1;
      start_delay <= 3'd6;
    end else if (start_pending) begin
      if (start_delay != 3'd0) begin
        start_delay <= start_delay - 3'd1;
      end else if (!fit_phase) begin
        start_pending <= 1'b0;
        start_toggle <= ~start_toggle;
      end
    end
  end

endmodule
