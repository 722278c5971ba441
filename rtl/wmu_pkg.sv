package wmu_pkg;

  // hsiao (72,64) data columns, column j at [8j+7:8j]
  localparam logic [511:0] HSIAO_COLUMNS = {
    8'h57, 8'h4f, 8'h3e, 8'h3d, 8'h3b, 8'h37, 8'h2f, 8'h1f,
    8'he0, 8'hd0, 8'hc8, 8'hc4, 8'hc2, 8'hc1, 8'hb0, 8'ha8,
    8'ha4, 8'ha2, 8'ha1, 8'h98, 8'h94, 8'h92, 8'h91, 8'h8c,
    8'h8a, 8'h89, 8'h86, 8'h85, 8'h83, 8'h70, 8'h68, 8'h64,
    8'h62, 8'h61, 8'h58, 8'h54, 8'h52, 8'h51, 8'h4c, 8'h4a,
    8'h49, 8'h46, 8'h45, 8'h43, 8'h38, 8'h34, 8'h32, 8'h31,
    8'h2c, 8'h2a, 8'h29, 8'h26, 8'h25, 8'h23, 8'h1c, 8'h1a,
    8'h19, 8'h16, 8'h15, 8'h13, 8'h0e, 8'h0d, 8'h0b, 8'h07
  };

  // data bits feeding each check bit, check bit i at [64i+63:64i]
  localparam logic [511:0] HSIAO_ROWS = {
    64'h00fffff800000000,
    64'hc0fc0007fff00000,
    64'h3e83e007c00ffc00,
    64'hbd421e043c0f03f0,
    64'h7b2111c22388e38e,
    64'hf710893112649a6d,
    64'hef0844a88952555b,
    64'hdf04225844b12cb7
  };

  // check bits of a poisoned word are inverted here
  localparam logic [7:0] POISON_PATTERN = 8'h03;

  typedef enum logic [1:0] {
    SECTOR_EMPTY    = 2'd0,
    SECTOR_BUFFERED = 2'd1,
    SECTOR_WANTED   = 2'd2,
    SECTOR_PENDING  = 2'd3
  } sector_state_t;

  typedef struct packed {
    logic [1:0]   op;
    logic [34:0]  address;
    logic [31:0]  mask;
    logic [255:0] data;
  } request_t;

  typedef struct packed {
    logic [5:0]   id;
    logic [1:0]   sector;
    logic [255:0] data;
    logic [31:0]  check;
  } beat_t;

  typedef struct packed {
    logic [34:0]  address;
    logic [255:0] data;
    logic [31:0]  check;
    logic         merge;
    logic [5:0]   id;
  } bank_write_t;

  // direct writes waiting for a free F1 slot
  localparam int DIRECT_DEPTH = 2;

  function automatic logic [7:0] hsiao_check(input logic [63:0] data);
    logic [7:0] check;
    for (int i = 0; i < 8; i++) begin
      check[i] = ^(data & HSIAO_ROWS[64*i +: 64]);
    end
    return check;
  endfunction

  // one-hot position of the data bit named by a syndrome
  function automatic logic [63:0] hsiao_flip(input logic [7:0] syndrome);
    logic [63:0] flip;
    for (int j = 0; j < 64; j++) begin
      flip[j] = (syndrome == HSIAO_COLUMNS[8*j +: 8]);
    end
    return flip;
  endfunction

  function automatic logic [63:0] expand_mask(input logic [7:0] byte_mask);
    logic [63:0] bit_mask;
    for (int b = 0; b < 8; b++) begin
      bit_mask[8*b +: 8] = {8{byte_mask[b]}};
    end
    return bit_mask;
  endfunction

endpackage
