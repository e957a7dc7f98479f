module slrx_demapper
  import slrx_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic enable,

  input logic [3:0] llr_shift,

  input logic issue_valid,
  input logic issue_zero,
  input logic issue_error,
  input logic issue_first,
  input logic issue_last,
  input logic [1:0] issue_modulation,
  input logic [3:0] issue_tag,
  input logic issue_kind,
  input logic [31:0] read_x,
  // verilator lint_off UNUSEDSIGNAL
  input logic [31:0] read_d,
  // verilator lint_on UNUSEDSIGNAL

  output logic busy,

  output logic group_valid,
  output logic [3:0] group_count,
  output logic [47:0] group_llrs,
  output logic group_first,
  output logic group_last,
  output logic group_error,
  output logic [3:0] group_tag,
  output logic group_kind
);

  localparam int STAGES = 4;

  typedef struct packed {
    logic valid;
    logic zero;
    logic error;
    logic first;
    logic last;
    logic [1:0] modulation;
    logic [3:0] tag;
    logic kind;
  } group_meta_t;

  logic gated_clk;
  group_meta_t meta [STAGES];

  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] scale;

  logic [31:0] re_product_sum;
  logic [31:0] re_product_carry;
  logic [31:0] im_product_sum;
  logic [31:0] im_product_carry;
  logic [31:0] re_sum;
  logic [31:0] re_carry;
  logic [31:0] im_sum;
  logic [31:0] im_carry;
  logic signed [20:0] q_scaled;
  logic [19:0] q_unit;

  logic negative_re;
  logic negative_im;
  logic [25:0] folded_re;
  logic [25:0] folded_im;
  logic positive_re;
  logic positive_im;
  logic [25:0] q_1;
  logic [6:0][25:0] breakpoint;

  logic signed [25:0] p_re_4;
  logic signed [25:0] p_im_4;
  logic signed [25:0] t1_re;
  logic signed [25:0] t1_im;
  logic signed [25:0] t2_re;
  logic signed [25:0] t2_im;
  logic signed [25:0] t3_re;
  logic signed [25:0] t3_im;

  slrx_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // sat6(R(t, LLR_SHIFT)) as floor(t / 2^s) plus the bit below it, so no wide adder
  function automatic logic [5:0] llr_of(logic signed [25:0] value, logic [3:0] shift);
    logic signed [25:0] floor_value;
    logic round_bit;
    floor_value = value >>> shift;
    round_bit = shift != 4'd0 && value[5'(shift) - 5'd1];
    if (!floor_value[25] && (|floor_value[24:5] || &floor_value[4:0])) begin
      return 6'sd31;
    end
    if (floor_value[25] && !(&floor_value[24:5])) begin
      return -6'sd32;
    end
    return floor_value[5:0] + {5'd0, round_bit};
  endfunction

  // The recursion tk = 2^(M-k) Q - abs(t(k-1)) is unrolled on a = abs(P), so t1 to t3 come
  // from one adder each on the breakpoints of a. Every candidate is c - a or a - c with c a
  // multiple of Q, and the signs of t1 and t2 pick the one that the recursion reaches. The
  // adders take -a as x + cx and a as ~x + !cx, so that no negation comes before them.
  function automatic logic [77:0] unrolled(logic [25:0] x, logic positive, logic [6:0][25:0] k);
    logic [25:0] cx;
    logic [25:0] cy;
    logic signed [25:0] t1;
    logic signed [25:0] t2_low;
    logic signed [25:0] t2_high;
    logic signed [25:0] t2;
    logic signed [25:0] t3;
    cx = 26'(positive);
    cy = 26'(!positive);
    t1 = k[0] + x + cx;
    t2_low = ~x + k[1] + cy;
    t2_high = k[2] + x + cx;
    t2 = t1[25] ? t2_high : t2_low;
    case ({t1[25], t2[25]})
      2'b00: t3 = k[3] + x + cx;
      2'b01: t3 = ~x + k[4] + cy;
      2'b10: t3 = ~x + k[5] + cy;
      default: t3 = k[6] + x + cx;
    endcase
    return {t3, t2, t1};
  endfunction

  always_comb begin
    busy = 1'b0;
    for (int stage = 0; stage < STAGES; stage++) begin
      busy = busy | meta[stage].valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        meta[stage] <= '0;
      end
    end else begin
      meta[0].valid <= issue_valid;
      meta[0].zero <= issue_zero;
      meta[0].error <= issue_error;
      meta[0].first <= issue_first;
      meta[0].last <= issue_last;
      meta[0].modulation <= issue_modulation;
      meta[0].tag <= issue_tag;
      meta[0].kind <= issue_kind;
      for (int stage = 1; stage < STAGES; stage++) begin
        meta[stage] <= meta[stage - 1];
      end
    end
  end

  // operands
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      x_re <= '0;
      x_im <= '0;
      scale <= '0;
    end else begin
      x_re <= read_x[15:0];
      x_im <= read_x[31:16];
      scale <= read_d[15:0];
    end
  end

  // products by D in carry-save form
  slrx_booth_multiplier #(
    .WIDTH(32)
  ) u_re (
    .a(scale),
    .b(x_re),
    .sum(re_product_sum),
    .carry(re_product_carry)
  );

  slrx_booth_multiplier #(
    .WIDTH(32)
  ) u_im (
    .a(scale),
    .b(x_im),
    .sum(im_product_sum),
    .carry(im_product_carry)
  );

  // Q = R(A max(D - 256, 0), 8) taken as R(A D, 8) - A, which is exact because 256 A is a
  // multiple of 256 and negative exactly when D < 256
  always_comb begin
    logic signed [31:0] d;
    d = 32'(scale);
    case (meta[0].modulation)
      2'd0: q_scaled = 21'(((d <<< 12) - 32'sd1048448) >>> 8);
      2'd1: q_scaled = 21'(((d <<< 11) - (d <<< 8) + (d <<< 5) + (d <<< 3) - 32'sd468864) >>> 8);
      2'd2: q_scaled = 21'(((d <<< 10) - (d <<< 7) - (d <<< 1) - 32'sd228736) >>> 8);
      default: q_scaled = 21'(((d <<< 9) - (d <<< 6) - (d <<< 2) - 32'sd113536) >>> 8);
    endcase
    q_unit = q_scaled[20] ? 20'd0 : q_scaled[19:0];
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      re_sum <= '0;
      re_carry <= '0;
      im_sum <= '0;
      im_carry <= '0;
      negative_re <= 1'b0;
      negative_im <= 1'b0;
      q_1 <= '0;
    end else begin
      re_sum <= re_product_sum;
      re_carry <= re_product_carry;
      im_sum <= im_product_sum;
      im_carry <= im_product_carry;
      negative_re <= x_re[15];
      negative_im <= x_im[15];
      q_1 <= 26'(q_unit);
    end
  end

  // PI and PQ folded to -abs(P) - positive, and the multiples of Q that the t adders take:
  // k1 = 2^(M-1) Q for t1, -k1/2 and 3 k1/2 for t2, and 6Q, -2Q, -10Q and 14Q for t3 at 256QAM.
  // D is never negative (det and the reciprocal mantissa are not), so the sign of x decides
  // abs(P), two stages before P is known.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      folded_re <= '0;
      folded_im <= '0;
      positive_re <= 1'b0;
      positive_im <= 1'b0;
      breakpoint <= '0;
    end else begin
      logic [25:0] q_3;
      logic [25:0] q_7;
      logic [25:0] minus_q;
      logic [25:0] minus_5q;
      q_3 = q_1 + (q_1 << 1);
      q_7 = (q_1 << 3) - q_1;
      minus_q = -q_1;
      minus_5q = -q_1 - (q_1 << 2);
      folded_re <= 26'($signed(re_sum + re_carry + 32'd128) >>> 8) ^ {26{!negative_re}};
      folded_im <= 26'($signed(im_sum + im_carry + 32'd128) >>> 8) ^ {26{!negative_im}};
      positive_re <= !negative_re;
      positive_im <= !negative_im;
      case (meta[1].modulation)
        2'd3: begin
          breakpoint[0] <= q_1 << 3;
          breakpoint[1] <= minus_q << 2;
          breakpoint[2] <= q_3 << 2;
        end
        2'd2: begin
          breakpoint[0] <= q_1 << 2;
          breakpoint[1] <= minus_q << 1;
          breakpoint[2] <= q_3 << 1;
        end
        default: begin
          breakpoint[0] <= q_1 << 1;
          breakpoint[1] <= minus_q;
          breakpoint[2] <= q_3;
        end
      endcase
      breakpoint[3] <= q_3 << 1;
      breakpoint[4] <= minus_q << 1;
      breakpoint[5] <= minus_5q << 1;
      breakpoint[6] <= q_7 << 1;
    end
  end

  // t1 to t3
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      p_re_4 <= '0;
      p_im_4 <= '0;
      t1_re <= '0;
      t1_im <= '0;
      t2_re <= '0;
      t2_im <= '0;
      t3_re <= '0;
      t3_im <= '0;
    end else begin
      p_re_4 <= folded_re ^ {26{positive_re}};
      p_im_4 <= folded_im ^ {26{positive_im}};
      {t3_re, t2_re, t1_re} <= unrolled(folded_re, positive_re, breakpoint);
      {t3_im, t2_im, t1_im} <= unrolled(folded_im, positive_im, breakpoint);
    end
  end

  // group register
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      group_valid <= 1'b0;
      group_count <= '0;
      group_llrs <= '0;
      group_first <= 1'b0;
      group_last <= 1'b0;
      group_error <= 1'b0;
      group_tag <= '0;
      group_kind <= 1'b0;
    end else begin
      logic [7:0][5:0] llrs;
      llrs = {llr_of(t3_im, llr_shift), llr_of(t3_re, llr_shift), llr_of(t2_im, llr_shift),
              llr_of(t2_re, llr_shift), llr_of(t1_im, llr_shift), llr_of(t1_re, llr_shift),
              llr_of(p_im_4, llr_shift), llr_of(p_re_4, llr_shift)};
      for (int index = 0; index < 8; index++) begin
        if (meta[3].zero || index >= 2 * (int'(meta[3].modulation) + 1)) begin
          llrs[index] = '0;
        end
      end
      group_valid <= meta[3].valid;
      group_count <= 4'(2 * (int'(meta[3].modulation) + 1));
      group_llrs <= llrs;
      group_first <= meta[3].first;
      group_last <= meta[3].last;
      group_error <= meta[3].error;
      group_tag <= meta[3].tag;
      group_kind <= meta[3].kind;
    end
  end

endmodule
