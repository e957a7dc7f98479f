package slrx_eq_pkg;

  localparam int RF_ENTRIES = 24;
  localparam int MAX_SLOTS = 4;

  // cmac product modes
  localparam logic [2:0] PRODUCT_AB = 3'd0;
  localparam logic [2:0] PRODUCT_A_CONJ_B = 3'd1;
  localparam logic [2:0] PRODUCT_CONJ_AB = 3'd2;
  localparam logic [2:0] PRODUCT_A_IMMEDIATE = 3'd3;
  localparam logic [2:0] PRODUCT_SIGMA2 = 3'd4;

  // immediate operand sources
  localparam logic [1:0] IMMEDIATE_NONE = 2'd0;
  localparam logic [1:0] IMMEDIATE_WA = 2'd1;
  localparam logic [1:0] IMMEDIATE_WB = 2'd2;
  localparam logic [1:0] IMMEDIATE_NV_MANT = 2'd3;

  // narrowing shift sources, each a per-slot register in the sequencer
  localparam logic [2:0] SHIFT_FIXED = 3'd0;
  localparam logic [2:0] SHIFT_GRAM = 3'd1;
  localparam logic [2:0] SHIFT_ADJUGATE = 3'd2;
  localparam logic [2:0] SHIFT_EQUALIZE = 3'd3;
  localparam logic [2:0] SHIFT_WEIGHT = 3'd4;
  localparam logic [2:0] SHIFT_SINR0 = 3'd5;
  localparam logic [2:0] SHIFT_SINR1 = 3'd6;

  // reciprocal results
  localparam logic [1:0] RECIP_DET = 2'd0;
  localparam logic [1:0] RECIP_P0 = 2'd1;
  localparam logic [1:0] RECIP_P1 = 2'd2;

  typedef struct packed {
    logic valid;
    logic [2:0] slot;
    logic [2:0] mode;
    logic negate;
    logic start;
    logic last;
    logic [1:0] immediate;
    logic [4:0] read_a;
    logic [4:0] read_b;
    logic [4:0] dest;
    logic [2:0] shift_source;
    logic signed [6:0] shift_fixed;
    logic normalize;
    logic single_constant;
    logic e_update;
  } cmac_op_t;

  typedef struct packed {
    logic valid;
    logic [2:0] slot;
    logic [1:0] kind;
    logic [4:0] read;
    logic [4:0] dest;
  } recip_op_t;

  typedef struct packed {
    logic valid;
    logic [2:0] slot;
    logic [2:0] entry;
    logic [4:0] dest;
    logic last;
  } estimate_op_t;

  typedef struct packed {
    logic valid;
    logic [2:0] slot;
    logic [1:0] entry;
    logic [4:0] dest;
    logic last;
  } sample_op_t;

  typedef struct packed {
    logic valid;
    logic [2:0] slot;
    logic subcarrier;
    logic layer;
    logic [4:0] read_x;
    logic [4:0] read_d;
  } demap_op_t;

  // what the job walker hands over with each pair
  typedef struct packed {
    logic signed [15:0] weight_a;
    logic signed [15:0] weight_b;
    logic two_layers;
    logic [1:0] modulation;
    logic subcarrier0;
    logic subcarrier1;
    logic packet_first;
    logic packet_last;
    logic [3:0] tag;
    logic kind;
  } pair_info_t;

endpackage
