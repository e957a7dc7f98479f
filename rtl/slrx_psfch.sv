module slrx_psfch
  import slrx_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input config_t core_config,
  // verilator lint_on UNUSEDSIGNAL

  input logic symbol_done,
  input logic [3:0] symbol_done_number,
  input logic [5:0] symbol_done_slot,

  output logic read_req,
  output logic read_parity,
  output logic [10:0] read_addr,
  input logic read_grant,
  input logic read_valid,
  input logic [31:0] read_data0,
  input logic [31:0] read_data1,

  output logic psfch_valid,
  output logic [31:0] psfch_record,
  input logic psfch_ready
);

  localparam logic [10:0] SYMBOL_BASE = 11'd1728;
  // 14189 = 0x376d, multiplied one byte at a time
  localparam logic signed [8:0] TWIDDLE_LOW = 9'sh06d;
  localparam logic signed [8:0] TWIDDLE_HIGH = 9'sh037;
  // sign of the real and imaginary part of the base sequence, bit n for subcarrier n
  localparam logic [11:0] SEQUENCE_I_NEGATIVE = 12'b1000_0111_1101;
  localparam logic [11:0] SEQUENCE_Q_NEGATIVE = 12'b1000_1101_1101;
  localparam logic [5:0] LAST_POST_STEP = 6'd36;

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    READ,
    POST,
    CHECK,
    NORMALIZE,
    REPORT
  } state_t;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_TWIDDLE_LOW,
    OP_TWIDDLE_HIGH,
    OP_SQUARE_LOW,
    OP_SQUARE_MIDDLE,
    OP_SQUARE_HIGH
  } operation_t;

  state_t state;
  logic [5:0] slot;
  logic [23:0] rb_mask;
  logic [15:0] threshold;
  logic [4:0] rb;
  logic [10:0] rb_addr;
  logic [3:0] shift;
  logic [3:0] issue_count;
  logic datapath_clock;

  // receive pipeline
  logic sample_valid;
  logic [3:0] sample_index;
  logic [3:0] sample_twiddle;
  logic [31:0] sample0;
  logic [31:0] sample1;
  logic [3:0] receive_index;
  logic [3:0] receive_twiddle;

  logic descrambled_valid;
  logic descrambled_first;
  logic descrambled_last;
  logic [2:0] descrambled_bin;
  logic real_use_difference;
  logic real_negative;
  logic imag_use_difference;
  logic imag_negative;
  logic signed [17:0] sample_sum [2];
  logic signed [17:0] sample_difference [2];

  logic term_valid;
  logic term_first;
  logic term_last;
  logic [2:0] term_bin;
  logic [20:0] term [2][2];
  logic [1:0] term_negative;

  // bins of twiddle index mod 3, by antenna and part (0 real, 1 imaginary); the bin is one-hot
  logic signed [20:0] correlation [2][2][3];
  logic correlation_done;

  // post processing, one component (antenna, part) every eight steps
  logic [5:0] post_step;
  logic [1:0] post_component;
  logic [2:0] post_phase;
  operation_t issue_operation;
  operation_t multiply_operation;
  operation_t partial_operation;
  operation_t product_operation;
  logic [2:0] product_square;
  logic signed [21:0] multiply_a;
  logic signed [8:0] multiply_b;
  logic signed [26:0] partial_low;
  logic signed [26:0] partial_high;
  logic signed [30:0] product;
  logic signed [20:0] correlation_bin0;
  logic signed [21:0] correlation_x8;
  logic signed [21:0] correlation_x14;
  logic signed [20:0] hold_bin0;
  logic signed [20:0] x8_left;
  logic signed [20:0] x8_right;
  logic signed [20:0] x14_left;
  logic signed [20:0] x14_right;
  logic hold_part;
  logic signed [20:0] hold_x8_left;
  logic signed [20:0] hold_x8_right;
  logic signed [20:0] hold_x14_left;
  logic signed [20:0] hold_x14_right;
  logic signed [21:0] hold_x8;
  logic signed [36:0] twiddle_base;
  logic signed [36:0] twiddle_partial;
  logic signed [21:0] correlation_output;
  logic signed [21:0] square_operand;
  logic [43:0] energy;
  logic [43:0] energy_term;
  logic [43:0] best_energy;
  logic [3:0] best_shift;
  logic [5:0] best_exponent;

  function automatic logic [20:0] signed_term(logic signed [17:0] value, logic negative);
    return 21'(value) ^ {21{negative}};
  endfunction

  // sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      read_req <= 1'b0;
      read_parity <= 1'b0;
      read_addr <= 11'd0;
      psfch_valid <= 1'b0;
    end else begin
      if (psfch_valid && psfch_ready) begin
        psfch_valid <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (symbol_done && symbol_done_number == 4'd12
              && slot_has_psfch(core_config.psfch_period, symbol_done_slot)) begin
            state <= SEARCH;
            slot <= symbol_done_slot;
            rb_mask <= core_config.psfch_rb;
            threshold <= core_config.psfch_threshold;
            rb <= 5'd0;
            rb_addr <= SYMBOL_BASE;
          end
        end

        SEARCH: begin
          if (rb_mask[0]) begin
            state <= READ;
            shift <= 4'd0;
            issue_count <= 4'd0;
            read_req <= 1'b1;
            read_parity <= 1'b0;
            read_addr <= rb_addr;
          end else if (rb == 5'(NUM_RBS - 1)) begin
            state <= IDLE;
          end else begin
            rb <= rb + 5'd1;
            rb_addr <= rb_addr + 11'd6;
            rb_mask <= rb_mask >> 1;
          end
        end

        READ: begin
          if (read_req && read_grant) begin
            issue_count <= issue_count + 4'd1;
            read_parity <= !read_parity;
            read_addr <= rb_addr + {7'd0, (issue_count + 4'd1) >> 1};
            if (issue_count == 4'd11) begin
              read_req <= 1'b0;
            end
          end
          if (correlation_done) begin
            state <= POST;
          end
        end

        POST: begin
          if (post_step == LAST_POST_STEP) begin
            if (shift == 4'd11) begin
              state <= CHECK;
            end else begin
              state <= READ;
              shift <= shift + 4'd1;
              issue_count <= 4'd0;
              read_req <= 1'b1;
              read_parity <= 1'b0;
              read_addr <= rb_addr;
            end
          end
        end

        CHECK: begin
          if (best_energy >= {8'd0, threshold, 20'd0}) begin
            state <= NORMALIZE;
          end else begin
            state <= SEARCH;
            rb_mask[0] <= 1'b0;
          end
        end

        NORMALIZE: begin
          if (best_energy[43:7] == '0) begin
            state <= REPORT;
          end
        end

        default: begin
          if (!psfch_valid || psfch_ready) begin
            psfch_valid <= 1'b1;
            psfch_record <= {RECORD_PSFCH, slot, rb, best_shift, best_exponent, best_energy[6:0]};
            state <= SEARCH;
            rb_mask[0] <= 1'b0;
          end
        end
      endcase
    end
  end

  // the datapath runs only while a slot is examined
  slrx_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(state != IDLE),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(datapath_clock)
  );

  // sample capture; twiddle index (shift x n) mod 12 follows the returned subcarrier
  always_ff @(posedge clk) begin
    logic [4:0] next_twiddle;
    if (rst) begin
      sample_valid <= 1'b0;
      receive_index <= 4'd0;
      receive_twiddle <= 4'd0;
    end else begin
      sample_valid <= read_valid;
      next_twiddle = {1'b0, receive_twiddle} + {1'b0, shift};
      if (state != READ) begin
        receive_index <= 4'd0;
        receive_twiddle <= 4'd0;
      end else if (read_valid) begin
        receive_index <= receive_index + 4'd1;
        receive_twiddle <= next_twiddle >= 5'd12 ? 4'(next_twiddle - 5'd12) : next_twiddle[3:0];
      end
    end
  end

  always_ff @(posedge datapath_clock) begin
    if (read_valid) begin
      sample0 <= read_data0;
      sample1 <= read_data1;
      sample_index <= receive_index;
      sample_twiddle <= receive_twiddle;
    end
  end

  // descrambling by the conjugate base sequence and rotation by (-j)^(k div 3);
  // with u = yI + yQ and v = yQ - yI, zI = sI (u or -v) and zQ = sI (v or u) as sI equals sQ or not
  always_ff @(posedge clk) begin
    if (rst) begin
      descrambled_valid <= 1'b0;
    end else begin
      descrambled_valid <= sample_valid;
    end
  end

  always_ff @(posedge datapath_clock) begin
    logic negative_i;
    logic same_sign;
    logic [1:0] quarter;
    logic use_difference_i;
    logic negative_i_term;
    logic use_difference_q;
    logic negative_q_term;
    negative_i = SEQUENCE_I_NEGATIVE[sample_index];
    same_sign = negative_i == SEQUENCE_Q_NEGATIVE[sample_index];
    quarter = 2'(sample_twiddle / 4'd3);
    use_difference_i = !same_sign;
    negative_i_term = negative_i ^ !same_sign;
    use_difference_q = same_sign;
    negative_q_term = negative_i;
    if (sample_valid) begin
      sample_sum[0] <= 18'(signed'(sample0[15:0])) + 18'(signed'(sample0[31:16]));
      sample_difference[0] <= 18'(signed'(sample0[31:16])) - 18'(signed'(sample0[15:0]));
      sample_sum[1] <= 18'(signed'(sample1[15:0])) + 18'(signed'(sample1[31:16]));
      sample_difference[1] <= 18'(signed'(sample1[31:16])) - 18'(signed'(sample1[15:0]));
      descrambled_first <= sample_index == 4'd0;
      descrambled_last <= sample_index == 4'd11;
      descrambled_bin <= 3'b001 << (sample_twiddle % 4'd3);
      real_use_difference <= quarter[0] ? use_difference_q : use_difference_i;
      real_negative <= (quarter[0] ? negative_q_term : negative_i_term) ^ quarter[1];
      imag_use_difference <= quarter[0] ? use_difference_i : use_difference_q;
      imag_negative <= (quarter[0] ? negative_i_term : negative_q_term) ^ quarter[0] ^ quarter[1];
    end
  end

  // signed terms
  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= descrambled_valid;
    end
  end

  always_ff @(posedge datapath_clock) begin
    if (descrambled_valid) begin
      term_first <= descrambled_first;
      term_last <= descrambled_last;
      term_bin <= descrambled_bin;
      term_negative <= {imag_negative, real_negative};
      for (int antenna = 0; antenna < 2; antenna++) begin
        term[antenna][0] <= signed_term(real_use_difference ? sample_difference[antenna] : sample_sum[antenna], real_negative);
        term[antenna][1] <= signed_term(imag_use_difference ? sample_difference[antenna] : sample_sum[antenna], imag_negative);
      end
    end
  end

  // correlation bins; the sum over n of z w(k) is w(0) A0 + w(1) A1 + w(2) A2
  always_ff @(posedge clk) begin
    if (rst) begin
      correlation_done <= 1'b0;
    end else begin
      correlation_done <= term_valid && term_last;
    end
  end

  always_ff @(posedge datapath_clock) begin
    logic [20:0] selected;
    logic [21:0] sum;
    if (term_valid) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        for (int part = 0; part < 2; part++) begin
          selected = 21'd0;
          for (int bin = 0; bin < 3; bin++) begin
            if (term_bin[bin] && !term_first) begin
              selected = selected | correlation[antenna][part][bin];
            end
          end
          sum = {selected, 1'b1} + {term[antenna][part], term_negative[part]};
          for (int bin = 0; bin < 3; bin++) begin
            if (term_bin[bin]) begin
              correlation[antenna][part][bin] <= 21'(sum >> 1);
            end else if (term_first) begin
              correlation[antenna][part][bin] <= 21'd0;
            end
          end
        end
      end
    end
  end

  // post schedule, phase within a component: 0 bins held (and the last square byte of
  // the previous component), 1 and 2 twiddle bytes, 5 C registered, 6 and 7 square bytes.
  // A product is used three steps after its issue.
  always_ff @(posedge clk) begin
    if (rst) begin
      post_step <= 6'd0;
      post_component <= 2'd0;
      post_phase <= 3'd0;
    end else if (state == POST && post_step != LAST_POST_STEP) begin
      post_step <= post_step + 6'd1;
      post_phase <= post_phase + 3'd1;
      if (post_phase == 3'd7) begin
        post_component <= post_component + 2'd1;
      end
    end else begin
      post_step <= 6'd0;
      post_component <= 2'd0;
      post_phase <= 3'd0;
    end
  end

  always_comb begin
    issue_operation = OP_NONE;
    if (state == POST && post_step <= 6'd32) begin
      case (post_phase)
        3'd0: begin
          if (post_step != 6'd0) begin
            issue_operation = OP_SQUARE_HIGH;
          end
        end
        3'd1: issue_operation = OP_TWIDDLE_LOW;
        3'd2: issue_operation = OP_TWIDDLE_HIGH;
        3'd6: issue_operation = OP_SQUARE_LOW;
        3'd7: issue_operation = OP_SQUARE_MIDDLE;
        default: issue_operation = OP_NONE;
      endcase
    end
  end

  // with w(0) = 16384, w(1) = 14189 - 8192j and w(2) = 8192 - 14189j, each part of C is
  // R(16384 bin0 + 8192 x8 + 14189 x14, 14); x8 and x14 are sums of the other two bins
  always_comb begin
    logic antenna;
    logic part;
    antenna = post_component[1];
    part = post_component[0];
    correlation_bin0 = correlation[antenna][part][0];
    x8_left = part ? correlation[antenna][1][2] : correlation[antenna][1][1];
    x8_right = part ? correlation[antenna][0][1] : correlation[antenna][0][2];
    x14_left = part ? correlation[antenna][1][1] : correlation[antenna][0][1];
    x14_right = part ? correlation[antenna][0][2] : correlation[antenna][1][2];
  end

  // the imaginary part subtracts, with the right operand held inverted and the +1 of the
  // negation carried in through the appended bits
  always_comb begin
    logic [22:0] x8_sum;
    logic [22:0] x14_sum;
    x8_sum = {22'(hold_x8_left), 1'b1} + {22'(hold_x8_right), hold_part};
    x14_sum = {22'(hold_x14_left), 1'b1} + {22'(hold_x14_right), hold_part};
    correlation_x8 = 22'(x8_sum >> 1);
    correlation_x14 = 22'(x14_sum >> 1);
  end

  assign correlation_output = 22'((twiddle_partial + (37'(product) <<< 8)) >>> 14);

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_operation <= OP_NONE;
      partial_operation <= OP_NONE;
      product_operation <= OP_NONE;
      product_square <= 3'b000;
    end else begin
      multiply_operation <= issue_operation;
      partial_operation <= multiply_operation;
      product_operation <= partial_operation;
      product_square <= {partial_operation == OP_SQUARE_HIGH, partial_operation == OP_SQUARE_MIDDLE, partial_operation == OP_SQUARE_LOW};
    end
  end

  always_ff @(posedge datapath_clock) begin
    if (post_phase == 3'd0) begin
      hold_part <= post_component[0];
      hold_bin0 <= correlation_bin0;
      hold_x8_left <= x8_left;
      hold_x8_right <= x8_right ^ {21{post_component[0]}};
      hold_x14_left <= x14_left;
      hold_x14_right <= x14_right ^ {21{post_component[0]}};
    end
    if (post_phase == 3'd1) begin
      hold_x8 <= correlation_x8;
    end
    if (post_phase == 3'd2) begin
      twiddle_base <= (37'(hold_bin0) <<< 14) + (37'(hold_x8) <<< 13) + 37'sd8192;
    end
    if (product_operation == OP_TWIDDLE_HIGH) begin
      square_operand <= correlation_output;
    end
    case (issue_operation)
      OP_TWIDDLE_LOW: begin
        multiply_a <= correlation_x14;
        multiply_b <= TWIDDLE_LOW;
      end
      OP_TWIDDLE_HIGH: begin
        multiply_b <= TWIDDLE_HIGH;
      end
      OP_SQUARE_LOW: begin
        multiply_a <= square_operand;
        multiply_b <= {1'b0, square_operand[7:0]};
      end
      OP_SQUARE_MIDDLE: begin
        multiply_a <= square_operand;
        multiply_b <= {1'b0, square_operand[15:8]};
      end
      OP_SQUARE_HIGH: begin
        multiply_a <= square_operand;
        multiply_b <= 9'(signed'(square_operand[21:16]));
      end
      default: begin
      end
    endcase
  end

  // 22 x 9 multiplier over two cycles, one byte of the second operand at a time
  always_ff @(posedge datapath_clock) begin
    partial_low <= 27'(multiply_a * signed'({1'b0, multiply_b[3:0]}));
    partial_high <= 27'(multiply_a * signed'(multiply_b[8:4]));
    product <= 31'(partial_low) + (31'(partial_high) <<< 4);
  end

  // partial energies wrap in 44 bits and the final sum is positive
  always_comb begin
    energy_term = 44'd0;
    if (product_square[0]) begin
      energy_term = energy_term | 44'(product);
    end
    if (product_square[1]) begin
      energy_term = energy_term | (44'(product) <<< 8);
    end
    if (product_square[2]) begin
      energy_term = energy_term | (44'(product) <<< 16);
    end
  end

  always_ff @(posedge datapath_clock) begin
    if (product_operation == OP_TWIDDLE_LOW) begin
      twiddle_partial <= twiddle_base + 37'(product);
    end

    if (state == POST && post_step == 6'd0) begin
      energy <= 44'd0;
    end else if (product_square != 3'b000) begin
      energy <= energy + energy_term;
    end

    if (state == POST && post_step == LAST_POST_STEP && (shift == 4'd0 || energy > best_energy)) begin
      best_energy <= energy;
      best_shift <= shift;
    end else if (state == CHECK) begin
      best_exponent <= 6'd0;
    end else if (state == NORMALIZE && best_energy[43:7] != '0) begin
      best_energy <= best_energy >> 1;
      best_exponent <= best_exponent + 6'd1;
    end
  end

endmodule
