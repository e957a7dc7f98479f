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
  input logic [1:0] issue_slot,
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
  output logic [1:0] result_slot,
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
  logic [1:0] operand_slot;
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
  logic product_sigma2;
  logic [3:0] product_negate;
  logic [4:0] product_dest;
  logic [1:0] product_slot;
  logic product_e_update;
  logic product_normalize;
  logic product_single_constant;
  logic signed [6:0] product_shift;
  logic [39:0] product_round;
  logic signed [23:0] rr_low;
  logic signed [23:0] rr_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] ii_high;
  logic signed [23:0] ir_low;
  logic signed [23:0] ir_high;
  logic signed [23:0] ri_low;
  logic signed [23:0] ri_high;

  logic signed [39:0] term_rr;
  logic signed [39:0] term_ii;
  logic signed [39:0] term_ir;
  logic signed [39:0] term_ri;
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;

  logic narrow_valid;
  logic [4:0] narrow_dest;
  logic [1:0] narrow_slot;
  logic narrow_e_update;
  logic narrow_normalize;
  logic narrow_single_constant;
  logic [5:0] bit_length;
  logic normal_valid;
  logic [4:0] normal_dest;
  logic [1:0] normal_slot;
  logic normal_zero;
  logic [4:0] normal_sd;
  logic [38:0] normal_value;
  logic [15:0] normal_floor;
  logic [16:0] normal_rounded;
  logic signed [6:0] narrow_shift;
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

  // half products, each 16 x 8 bits
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_start <= 1'b0;
      product_last <= 1'b0;
      product_sigma2 <= 1'b0;
      product_negate <= '0;
      product_dest <= '0;
      product_slot <= '0;
      product_e_update <= 1'b0;
      product_normalize <= 1'b0;
      product_single_constant <= 1'b0;
      product_shift <= '0;
      product_round <= '0;
      rr_low <= '0;
      rr_high <= '0;
      ii_low <= '0;
      ii_high <= '0;
      ir_low <= '0;
      ir_high <= '0;
      ri_low <= '0;
      ri_high <= '0;
    end else begin
      product_valid <= operand_valid;
      product_start <= operand_start;
      product_last <= operand_last;
      product_sigma2 <= operand_mode == PRODUCT_SIGMA2;
      product_dest <= operand_dest;
      product_slot <= operand_slot;
      product_e_update <= operand_e_update;
      product_normalize <= operand_normalize;
      product_single_constant <= operand_single_constant;
      product_shift <= operand_shift;
      product_round <= '0;
      if (operand_last && operand_shift > 7'sd0) begin
        product_round <= 40'd1 << (operand_shift - 7'sd1);
      end
      // negate flags of rr, ii, ir, ri
      case (operand_mode)
        PRODUCT_A_CONJ_B: product_negate <= {operand_negate, operand_negate, operand_negate, !operand_negate};
        PRODUCT_CONJ_AB: product_negate <= {operand_negate, !operand_negate, !operand_negate, !operand_negate};
        default: product_negate <= {operand_negate, !operand_negate, operand_negate, operand_negate};
      endcase
      rr_low <= 24'(a_re * $signed({1'b0, b_re[7:0]}));
      rr_high <= 24'(a_re * $signed(b_re[15:8]));
      ii_low <= 24'(a_im * $signed({1'b0, b_im[7:0]}));
      ii_high <= 24'(a_im * $signed(b_im[15:8]));
      ir_low <= 24'(a_im * $signed({1'b0, b_re[7:0]}));
      ir_high <= 24'(a_im * $signed(b_re[15:8]));
      ri_low <= 24'(a_re * $signed({1'b0, b_im[7:0]}));
      ri_high <= 24'(a_re * $signed(b_im[15:8]));
    end
  end

  // accumulate
  always_comb begin
    term_rr = 40'(rr_low) + (40'(rr_high) <<< 8);
    term_ii = 40'(ii_low) + (40'(ii_high) <<< 8);
    term_ir = 40'(ir_low) + (40'(ir_high) <<< 8);
    term_ri = 40'(ri_low) + (40'(ri_high) <<< 8);
    if (product_negate[3]) begin
      term_rr = -term_rr;
    end
    if (product_negate[2]) begin
      term_ii = -term_ii;
    end
    if (product_negate[1]) begin
      term_ir = -term_ir;
    end
    if (product_negate[0]) begin
      term_ri = -term_ri;
    end
    sum_re = term_rr + term_ii;
    sum_im = term_ir + term_ri;
    if (product_sigma2) begin
      sum_re = 40'(sigma2);
      sum_im = '0;
    end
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
      narrow_shift <= '0;
    end else begin
      if (product_valid) begin
        accumulator_re <= (product_start ? 40'sd0 : accumulator_re) + sum_re + $signed(product_round);
        accumulator_im <= (product_start ? 40'sd0 : accumulator_im) + sum_im + $signed(product_round);
      end
      narrow_valid <= product_valid && product_last;
      narrow_dest <= product_dest;
      narrow_slot <= product_slot;
      narrow_e_update <= product_e_update;
      narrow_normalize <= product_normalize;
      narrow_single_constant <= product_single_constant;
      narrow_shift <= product_shift;
    end
  end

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
        result_data <= {narrow(accumulator_im, narrow_shift), narrow(accumulator_re, narrow_shift)};
        if (narrow_single_constant) begin
          result_data <= {16'd0, 16'd16384};
        end
      end
    end
  end

endmodule
