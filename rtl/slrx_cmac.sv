module slrx_cmac (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic enable,

  input logic issue_valid,
  input logic [2:0] issue_mode,
  input logic issue_negate,
  input logic issue_start,
  input logic issue_last,
  input logic issue_use_immediate,
  input logic signed [15:0] issue_immediate,
  input logic [4:0] issue_dest,
  input logic [2:0] issue_slot,
  input logic issue_e_update,
  input logic issue_normalize,
  input logic issue_single_constant,
  input logic [31:0] read_a,
  input logic [31:0] read_b,

  input logic signed [6:0] operand_shift,
  input logic [30:0] sigma2,

  output logic result_valid,
  output logic [4:0] result_dest,
  output logic [31:0] result_data,
  output logic [2:0] result_slot,
  output logic result_e_update,
  output logic result_normalize,
  output logic [4:0] result_sd
);

  import slrx_eq_pkg::*;

  logic gated_clk;

  logic operand_valid;
  logic [2:0] operand_mode;
  logic operand_negate;
  logic operand_start;
  logic operand_last;
  logic [4:0] operand_dest;
  logic [2:0] operand_slot;
  logic operand_e_update;
  logic operand_normalize;
  logic operand_single_constant;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  logic product_valid;
  logic product_start;
  logic product_last;
  logic signed [39:0] constant_re;
  logic signed [39:0] constant_im;
  logic [4:0] product_dest;
  logic [2:0] product_slot;
  logic product_e_update;
  logic product_normalize;
  logic product_single_constant;
  logic signed [6:0] product_shift;
  logic [31:0] product_round;
  logic [3:0] negate;
  logic sigma2_mode;
  logic [39:0] re_sum;
  logic [39:0] re_carry;
  logic [39:0] im_sum;
  logic [39:0] im_carry;
  logic [39:0] re_merged_sum;
  logic [39:0] re_merged_carry;
  logic [39:0] im_merged_sum;
  logic [39:0] im_merged_carry;
  logic [3:0][39:0] product_sum;
  logic [3:0][39:0] product_carry;

  logic signed [39:0] base_re;
  logic signed [39:0] base_im;

  logic narrow_valid;
  logic [4:0] narrow_dest;
  logic [2:0] narrow_slot;
  logic narrow_e_update;
  logic narrow_normalize;
  logic narrow_single_constant;
  logic [5:0] bit_length;
  logic normal_valid;
  logic [4:0] normal_dest;
  logic [2:0] normal_slot;
  logic normal_zero;
  logic [4:0] normal_sd;
  logic [38:0] normal_value;
  logic [15:0] normal_floor;
  logic [16:0] normal_rounded;
  logic [5:0] narrow_amount;
  logic [40:0] narrow_mask;
  logic signed [39:0] accumulator_re;
  logic signed [39:0] accumulator_im;

  slrx_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // operand register
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_mode <= '0;
      operand_negate <= 1'b0;
      operand_start <= 1'b0;
      operand_last <= 1'b0;
      operand_dest <= '0;
      operand_slot <= '0;
      operand_e_update <= 1'b0;
      operand_normalize <= 1'b0;
      operand_single_constant <= 1'b0;
      a_re <= '0;
      a_im <= '0;
      b_re <= '0;
      b_im <= '0;
    end else begin
      operand_valid <= issue_valid;
      operand_mode <= issue_mode;
      operand_negate <= issue_negate;
      operand_start <= issue_start;
      operand_last <= issue_last;
      operand_dest <= issue_dest;
      operand_slot <= issue_slot;
      operand_e_update <= issue_e_update;
      operand_normalize <= issue_normalize;
      operand_single_constant <= issue_single_constant;
      a_re <= read_a[15:0];
      a_im <= read_a[31:16];
      b_re <= issue_use_immediate ? issue_immediate : read_b[15:0];
      b_im <= issue_use_immediate ? 16'sd0 : read_b[31:16];
    end
  end

  // negate flags of rr, ii, ir and ri, and the constant added with them
  always_comb begin
    sigma2_mode = operand_mode == PRODUCT_SIGMA2;
    case (operand_mode)
      PRODUCT_A_CONJ_B: negate = {operand_negate, operand_negate, operand_negate, !operand_negate};
      PRODUCT_CONJ_AB: negate = {operand_negate, !operand_negate, !operand_negate, !operand_negate};
      default: negate = {operand_negate, !operand_negate, operand_negate, operand_negate};
    endcase
    if (sigma2_mode) begin
      negate = '0;
    end
  end

  // products rr, ii, ir and ri in carry-save form
  slrx_booth_multiplier u_rr (
    .a(a_re),
    .b(b_re),
    .sum(product_sum[3]),
    .carry(product_carry[3])
  );

  slrx_booth_multiplier u_ii (
    .a(a_im),
    .b(b_im),
    .sum(product_sum[2]),
    .carry(product_carry[2])
  );

  slrx_booth_multiplier u_ir (
    .a(a_im),
    .b(b_re),
    .sum(product_sum[1]),
    .carry(product_carry[1])
  );

  slrx_booth_multiplier u_ri (
    .a(a_re),
    .b(b_im),
    .sum(product_sum[0]),
    .carry(product_carry[0])
  );

  // a negated product enters as both rows inverted, and its two missing ones join the constant
  function automatic logic [79:0] merge(logic [39:0] w, logic [39:0] x, logic [39:0] y, logic [39:0] z);
    logic [39:0] first_sum;
    logic [39:0] first_carry;
    first_sum = w ^ x ^ y;
    first_carry = ((w & x) | (w & y) | (x & y)) << 1;
    return {first_sum ^ first_carry ^ z, ((first_sum & first_carry) | (first_sum & z) | (first_carry & z)) << 1};
  endfunction

  always_comb begin
    logic [39:0] mask_rr;
    logic [39:0] mask_ii;
    logic [39:0] mask_ir;
    logic [39:0] mask_ri;
    mask_rr = {40{negate[3]}};
    mask_ii = {40{negate[2]}};
    mask_ir = {40{negate[1]}};
    mask_ri = {40{negate[0]}};
    {re_merged_sum, re_merged_carry} = merge(product_sum[3] ^ mask_rr, product_carry[3] ^ mask_rr,
                                             product_sum[2] ^ mask_ii, product_carry[2] ^ mask_ii);
    {im_merged_sum, im_merged_carry} = merge(product_sum[1] ^ mask_ir, product_carry[1] ^ mask_ir,
                                             product_sum[0] ^ mask_ri, product_carry[0] ^ mask_ri);
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_start <= 1'b0;
      product_last <= 1'b0;
      product_dest <= '0;
      product_slot <= '0;
      product_e_update <= 1'b0;
      product_normalize <= 1'b0;
      product_single_constant <= 1'b0;
      product_shift <= '0;
      product_round <= '0;
      constant_re <= '0;
      constant_im <= '0;
      re_sum <= '0;
      re_carry <= '0;
      im_sum <= '0;
      im_carry <= '0;
    end else begin
      product_valid <= operand_valid;
      product_start <= operand_start;
      product_last <= operand_last;
      product_dest <= operand_dest;
      product_slot <= operand_slot;
      product_e_update <= operand_e_update;
      product_normalize <= operand_normalize;
      product_single_constant <= operand_single_constant;
      product_shift <= operand_shift;
      product_round <= '0;
      if (operand_last && operand_shift > 7'sd0) begin
        product_round <= 32'd1 << (operand_shift - 7'sd1);
      end
      constant_re <= (sigma2_mode ? 40'(sigma2) : 40'sd0)
                     + 40'sd2 * $signed({38'd0, 2'(negate[3]) + 2'(negate[2])});
      constant_im <= 40'sd2 * $signed({38'd0, 2'(negate[1]) + 2'(negate[0])});
      re_sum <= sigma2_mode ? '0 : re_merged_sum;
      re_carry <= sigma2_mode ? '0 : re_merged_carry;
      im_sum <= sigma2_mode ? '0 : im_merged_sum;
      im_carry <= sigma2_mode ? '0 : im_merged_carry;
    end
  end

  // accumulate as one carry-save sum, with the rounding bit of the narrowing shift
  always_comb begin
    base_re = product_start ? 40'sd0 : accumulator_re;
    base_im = product_start ? 40'sd0 : accumulator_im;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      accumulator_re <= '0;
      accumulator_im <= '0;
      narrow_valid <= 1'b0;
      narrow_dest <= '0;
      narrow_slot <= '0;
      narrow_e_update <= 1'b0;
      narrow_normalize <= 1'b0;
      narrow_single_constant <= 1'b0;
      narrow_amount <= '0;
      narrow_mask <= '0;
    end else begin
      if (product_valid) begin
        accumulator_re <= base_re + constant_re + $signed({8'd0, product_round}) + $signed(re_sum)
                          + $signed(re_carry);
        accumulator_im <= base_im + constant_im + $signed({8'd0, product_round}) + $signed(im_sum)
                          + $signed(im_carry);
      end
      narrow_valid <= product_valid && product_last;
      narrow_dest <= product_dest;
      narrow_slot <= product_slot;
      narrow_e_update <= product_e_update;
      narrow_normalize <= product_normalize;
      narrow_single_constant <= product_single_constant;
      // shift s from -16 to 32 keeps bits s + 15 to s, and bits 39 to s + 15 must match the sign
      narrow_amount <= 6'(product_shift + 7'sd16);
      for (int index = 0; index < 41; index++) begin
        narrow_mask[index] <= 7'(index) >= 7'(product_shift + 7'sd16);
      end
    end
  end

  // N(A, s) on the accumulator, with the rounding constant already added
  function automatic logic [15:0] narrow(logic signed [39:0] value);
    logic signed [55:0] widened;
    logic [40:0] outside;
    logic [15:0] kept;
    widened = {value, 16'd0};
    outside = widened[55:15] ^ {41{value[39]}};
    kept = 16'(widened >>> narrow_amount);
    if (|(outside & narrow_mask)) begin
      return value[39] ? 16'h8000 : 16'h7fff;
    end
    return kept;
  endfunction

  // determinant shift sd = max(0, bitlength(F) - 15), found one stage ahead of its narrowing
  always_comb begin
    bit_length = '0;
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      if (accumulator_re[bit_index]) begin
        bit_length = 6'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      normal_valid <= 1'b0;
      normal_dest <= '0;
      normal_slot <= '0;
      normal_zero <= 1'b0;
      normal_sd <= '0;
      normal_value <= '0;
    end else begin
      normal_valid <= narrow_valid && narrow_normalize;
      normal_dest <= narrow_dest;
      normal_slot <= narrow_slot;
      normal_zero <= accumulator_re <= 40'sd0;
      normal_sd <= bit_length > 6'd15 ? 5'(bit_length - 6'd15) : 5'd0;
      normal_value <= accumulator_re[38:0];
    end
  end

  // F < 2^(15 + sd), so only the rounding can reach 2^15
  always_comb begin
    normal_floor = 16'(normal_value >> normal_sd);
    normal_rounded = {1'b0, normal_floor};
    if (normal_sd != 5'd0 && normal_value[6'(normal_sd) - 6'd1]) begin
      normal_rounded = normal_rounded + 17'd1;
    end
  end

  // narrowing and result register
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_dest <= '0;
      result_data <= '0;
      result_slot <= '0;
      result_e_update <= 1'b0;
      result_normalize <= 1'b0;
      result_sd <= '0;
    end else begin
      result_valid <= (narrow_valid && !narrow_normalize) || normal_valid;
      result_normalize <= normal_valid;
      result_sd <= normal_sd;
      if (normal_valid) begin
        result_dest <= normal_dest;
        result_slot <= normal_slot;
        result_e_update <= 1'b0;
        result_data <= '0;
        if (!normal_zero) begin
          result_data <= {16'd0, normal_rounded[15] ? 16'd32767 : normal_rounded[15:0]};
        end
      end else begin
        result_dest <= narrow_dest;
        result_slot <= narrow_slot;
        result_e_update <= narrow_e_update && narrow_valid;
        result_data <= {narrow(accumulator_im), narrow(accumulator_re)};
        if (narrow_single_constant) begin
          result_data <= {16'd0, 16'd16384};
        end
      end
    end
  end

endmodule
