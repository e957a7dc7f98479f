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

  // reciprocal results
  localparam logic [1:0] RECIP_DET = 2'd0;
  localparam logic [1:0] RECIP_P0 = 2'd1;
  localparam logic [1:0] RECIP_P1 = 2'd2;

  typedef struct packed {
    logic valid;
    logic [1:0] slot;
    logic [2:0] mode;
    logic negate;
    logic start;
    logic last;
    logic [1:0] immediate;
    logic [4:0] read_a;
    logic [4:0] read_b;
    logic [4:0] dest;
    logic signed [6:0] shift_base;
    logic signed [2:0] shift_e;
    logic shift_nd;
    logic shift_nt;
    logic nt_layer;
    logic shift_nv;
    logic signed [1:0] shift_sd;
    logic normalize;
    logic single_constant;
    logic e_update;
  } cmac_op_t;

  typedef struct packed {
    logic valid;
    logic [1:0] slot;
    logic [1:0] kind;
    logic [4:0] read;
    logic [4:0] dest;
  } recip_op_t;

  typedef struct packed {
    logic valid;
    logic [1:0] slot;
    logic [2:0] entry;
    logic [4:0] dest;
    logic last;
  } estimate_op_t;

  typedef struct packed {
    logic valid;
    logic [1:0] slot;
    logic [1:0] entry;
    logic [4:0] dest;
    logic last;
  } sample_op_t;

  typedef struct packed {
    logic valid;
    logic [1:0] slot;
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

  // narrowing of a 40-bit accumulator at shift s from -16 to 47, with the
  // rounding constant already in the accumulator
  function automatic logic signed [15:0] narrow(logic signed [39:0] value, logic signed [6:0] shift);
    logic signed [55:0] widened;
    logic signed [55:0] shifted;
    logic [5:0] amount;
    widened = {value, 16'd0};
    amount = 6'(shift + 7'sd16);
    shifted = widened >>> amount;
    if (shifted > 56'sd32767) begin
      return 16'sd32767;
    end
    if (shifted < -56'sd32768) begin
      return -16'sd32768;
    end
    return shifted[15:0];
  endfunction

endpackage
