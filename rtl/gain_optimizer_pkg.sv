package gain_optimizer_pkg;

  // fit constants
  localparam int PIVOT_FLOOR = 8193;
  localparam int LAMBDA_MIN = 512;
  localparam int LAMBDA_MAX = 4096;
  localparam int RIDGE = 4096;

  // frame configuration
  typedef struct packed {
    logic [4:0]  depth_rows;
    logic [5:0]  tile_columns;
    logic [15:0] noise_floor;
    logic [7:0]  speckle_low;
    logic [7:0]  speckle_high;
    logic [15:0] lambda;
    logic [9:0]  min_tissue;
    logic [15:0] target;
  } frame_config_t;

  // configuration after reset
  localparam logic [4:0]  DEFAULT_DEPTH_ROWS = 5'd16;
  localparam logic [5:0]  DEFAULT_TILE_COLUMNS = 6'd32;
  localparam logic [15:0] DEFAULT_NOISE_FLOOR = 16'd32;
  localparam logic [7:0]  DEFAULT_SPECKLE_LOW = 8'd16;
  localparam logic [7:0]  DEFAULT_SPECKLE_HIGH = 8'd80;
  localparam logic [15:0] DEFAULT_LAMBDA = 16'd1024;
  localparam logic [9:0]  DEFAULT_MIN_TISSUE = 10'd16;
  localparam logic [15:0] DEFAULT_TARGET = 16'd12288;

  localparam frame_config_t CONFIG_DEFAULT = {
    DEFAULT_DEPTH_ROWS,
    DEFAULT_TILE_COLUMNS,
    DEFAULT_NOISE_FLOOR,
    DEFAULT_SPECKLE_LOW,
    DEFAULT_SPECKLE_HIGH,
    DEFAULT_LAMBDA,
    DEFAULT_MIN_TISSUE,
    DEFAULT_TARGET
  };

  // round(32768 * 2^(i/32)), i = 0 to 32, entry i at [17 * i +: 17]
  localparam logic [33 * 17 - 1:0] EXP2_TABLE = {
    17'd65536, 17'd64132, 17'd62757, 17'd61413, 17'd60097, 17'd58809, 17'd57549, 17'd56316,
    17'd55109, 17'd53928, 17'd52773, 17'd51642, 17'd50535, 17'd49452, 17'd48393, 17'd47356,
    17'd46341, 17'd45348, 17'd44376, 17'd43425, 17'd42495, 17'd41584, 17'd40693, 17'd39821,
    17'd38968, 17'd38133, 17'd37316, 17'd36516, 17'd35734, 17'd34968, 17'd34219, 17'd33486,
    17'd32768
  };

  // round(1024 * log2(1 + i/32)), i = 0 to 32
  localparam logic [32:0][10:0] LOG2_TABLE = {
    11'd1024, 11'd1001, 11'd977, 11'd953, 11'd929, 11'd904, 11'd879, 11'd853,
    11'd827,  11'd800,  11'd773, 11'd745, 11'd717, 11'd689, 11'd659, 11'd629,
    11'd599,  11'd568,  11'd536, 11'd504, 11'd470, 11'd436, 11'd402, 11'd366,
    11'd330,  11'd292,  11'd254, 11'd214, 11'd174, 11'd132, 11'd90,  11'd45,
    11'd0
  };

  // round(2^20 / (16n + 1)) for n = 1 to 16, and 0 for n = 0
  localparam logic [16:0][15:0] RECIPROCAL_TABLE = {
    16'd4080,  16'd4351,  16'd4660,  16'd5017,  16'd5433,  16'd5924,  16'd6513,  16'd7232,
    16'd8128,  16'd9279,  16'd10810, 16'd12945, 16'd16132, 16'd21400, 16'd31775, 16'd61681,
    16'd0
  };

  function automatic logic [16:0] exp2_entry(input logic [5:0] index);
    return EXP2_TABLE[17 * index +: 17];
  endfunction

  function automatic logic [10:0] log2_entry(input logic [5:0] index);
    return LOG2_TABLE[index];
  endfunction

  function automatic logic [15:0] reciprocal_entry(input logic [4:0] count);
    return RECIPROCAL_TABLE[count];
  endfunction

  // product of a 16-bit and an 8-bit value as a sum of AND rows
  // Synthesis maps a '*' to radix-4 Booth, which is slower than a plain array at these widths.
  function automatic logic [23:0] array_product(input logic [15:0] multiplicand, input logic [7:0] multiplier);
    logic [23:0] total;
    total = '0;
    for (int row = 0; row < 8; row++) begin
      total = total + (multiplier[row] ? 24'(multiplicand) << row : 24'd0);
    end
    return total;
  endfunction

endpackage
