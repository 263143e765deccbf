package preagg_pkg;

  localparam int PORTS = 4;
  localparam int PARTITIONS = 16;
  localparam int LINES = 512;
  localparam int MAX_ROWS = 147;
  localparam int DRAIN_RECORDS = 56;
  localparam int BLOCK_PARTIALS = 8;
  localparam int BLOCK_WORDS = 24;
  localparam int RING_SLOTS = 32768;

  localparam logic [1:0] VARIANT_GOLDEN = 2'd0;
  localparam logic [1:0] VARIANT_A = 2'd1;
  localparam logic [1:0] VARIANT_B = 2'd2;

  typedef struct packed {
    logic [31:0] hash;
    logic [31:0] measure;
    logic [15:0] weight;
  } row_t;

  typedef struct packed {
    logic        valid;
    logic [18:0] tag;
    logic [31:0] count;
    logic [63:0] acc0;
    logic [63:0] acc1;
  } line_t;

  typedef struct packed {
    logic [31:0] hash;
    logic [31:0] count;
    logic [63:0] acc0;
    logic [63:0] acc1;
  } victim_t;

  typedef struct packed {
    logic [31:0] key;
    logic [31:0] count;
    logic [63:0] acc0;
    logic [63:0] acc1;
  } partial_t;

  // forward steps, split in three pairs for pipelining
  function automatic logic [31:0] hash_step_a(input logic [31:0] key);
    logic [31:0] x;
    x = key + 32'h3C6E_F372;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] hash_step_b(input logic [31:0] value);
    logic [31:0] x;
    x = value + (value << 9);
    x = x ^ (x >> 13);
    return x;
  endfunction

  function automatic logic [31:0] hash_step_c(input logic [31:0] value);
    logic [31:0] x;
    x = value + (value << 5);
    x = x ^ (x >> 11);
    x = x + 32'h5A82_7999;
    return x;
  endfunction

  function automatic logic [31:0] hash_forward(input logic [31:0] key);
    return hash_step_c(hash_step_b(hash_step_a(key)));
  endfunction

  // inverse steps, undoing c, b and a in that order
  // the last step is split in two, so that the unhash pipeline can register
  // between the subtraction and the multiplication
  function automatic logic [31:0] hash_unstep_c_mix(input logic [31:0] hash);
    logic [31:0] y;
    y = hash - 32'h5A82_7999;
    return y ^ (y >> 11) ^ (y >> 22);
  endfunction

  // multiply by the inverse of 33: alternating sum of y << 5k, added as a tree
  function automatic logic [31:0] hash_unstep_c_scale(input logic [31:0] y);
    return ((y - (y << 5)) + ((y << 10) - (y << 15))) + (((y << 20) - (y << 25)) + (y << 30));
  endfunction

  function automatic logic [31:0] hash_unstep_c(input logic [31:0] hash);
    return hash_unstep_c_scale(hash_unstep_c_mix(hash));
  endfunction

  function automatic logic [31:0] hash_unstep_b(input logic [31:0] value);
    logic [31:0] y;
    logic [31:0] x;
    y = value ^ (value >> 13) ^ (value >> 26);
    // multiply by the inverse of 513
    x = (y - (y << 9)) + ((y << 18) - (y << 27));
    return x;
  endfunction

  function automatic logic [31:0] hash_unstep_a(input logic [31:0] value);
    logic [31:0] y;
    y = value ^ (value >> 16);
    return y - 32'h3C6E_F372;
  endfunction

  function automatic logic [31:0] hash_inverse(input logic [31:0] hash);
    return hash_unstep_a(hash_unstep_b(hash_unstep_c(hash)));
  endfunction

endpackage
