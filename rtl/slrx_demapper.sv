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

  localparam int STAGES = 6;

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

  logic [31:0] re_sum;
  logic [31:0] re_carry;
  logic [31:0] im_sum;
  logic [31:0] im_carry;
  logic [31:0] re_product_sum;
  logic [31:0] re_product_carry;
  logic [31:0] im_product_sum;
  logic [31:0] im_product_carry;
  logic [15:0] margin;

  logic signed [25:0] p_re;
  logic signed [25:0] p_im;
  logic signed [25:0] q_unit;
  logic [28:0] q_product;

  logic signed [25:0] t1_re;
  logic signed [25:0] t1_im;
  logic signed [25:0] t2_re;
  logic signed [25:0] t2_im;
  logic signed [25:0] t3_re;
  logic signed [25:0] t3_im;
  logic signed [25:0] q_3;
  logic signed [25:0] q_4;
  logic [1:0][5:0] llr_3;
  logic [3:0][5:0] llr_4;
  logic [5:0][5:0] llr_5;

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

  function automatic logic signed [25:0] magnitude(logic signed [25:0] value);
    return value[25] ? -value : value;
  endfunction

  // 2^(M - k) Q for the step k of modulation order M
  function automatic logic signed [25:0] step_unit(logic signed [25:0] q, logic [1:0] modulation, int step);
    int power;
    power = int'(modulation) + 1 - step;
    return power > 0 ? q <<< power : 26'sd0;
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

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      re_sum <= '0;
      re_carry <= '0;
      im_sum <= '0;
      im_carry <= '0;
      margin <= '0;
    end else begin
      re_sum <= re_product_sum;
      re_carry <= re_product_carry;
      im_sum <= im_product_sum;
      im_carry <= im_product_carry;
      margin <= scale > 16'sd256 ? 16'(scale - 16'sd256) : 16'd0;
    end
  end

  // PI, PQ and Q
  always_comb begin
    case (meta[1].modulation)
      2'd0: q_product = 29'(margin) * 29'(constellation_unit(2'd0));
      2'd1: q_product = 29'(margin) * 29'(constellation_unit(2'd1));
      2'd2: q_product = 29'(margin) * 29'(constellation_unit(2'd2));
      default: q_product = 29'(margin) * 29'(constellation_unit(2'd3));
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      p_re <= '0;
      p_im <= '0;
      q_unit <= '0;
    end else begin
      p_re <= 26'($signed(re_sum + re_carry + 32'd128) >>> 8);
      p_im <= 26'($signed(im_sum + im_carry + 32'd128) >>> 8);
      q_unit <= 26'((q_product + 29'd128) >> 8);
    end
  end

  // t recursion, one step a stage, each t rounded in the stage after it
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      t1_re <= '0;
      t1_im <= '0;
      t2_re <= '0;
      t2_im <= '0;
      t3_re <= '0;
      t3_im <= '0;
      q_3 <= '0;
      q_4 <= '0;
      llr_3 <= '0;
      llr_4 <= '0;
      llr_5 <= '0;
    end else begin
      t1_re <= step_unit(q_unit, meta[2].modulation, 1) - magnitude(p_re);
      t1_im <= step_unit(q_unit, meta[2].modulation, 1) - magnitude(p_im);
      q_3 <= q_unit;
      llr_3 <= {llr_of(p_im, llr_shift), llr_of(p_re, llr_shift)};

      t2_re <= step_unit(q_3, meta[3].modulation, 2) - magnitude(t1_re);
      t2_im <= step_unit(q_3, meta[3].modulation, 2) - magnitude(t1_im);
      q_4 <= q_3;
      llr_4 <= {llr_of(t1_im, llr_shift), llr_of(t1_re, llr_shift), llr_3};

      t3_re <= step_unit(q_4, meta[4].modulation, 3) - magnitude(t2_re);
      t3_im <= step_unit(q_4, meta[4].modulation, 3) - magnitude(t2_im);
      llr_5 <= {llr_of(t2_im, llr_shift), llr_of(t2_re, llr_shift), llr_4};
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
      llrs = {llr_of(t3_im, llr_shift), llr_of(t3_re, llr_shift), llr_5};
      for (int index = 0; index < 8; index++) begin
        if (meta[5].zero || index >= 2 * (int'(meta[5].modulation) + 1)) begin
          llrs[index] = '0;
        end
      end
      group_valid <= meta[5].valid;
      group_count <= 4'(2 * (int'(meta[5].modulation) + 1));
      group_llrs <= llrs;
      group_first <= meta[5].first;
      group_last <= meta[5].last;
      group_error <= meta[5].error;
      group_tag <= meta[5].tag;
      group_kind <= meta[5].kind;
    end
  end

endmodule
