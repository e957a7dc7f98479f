module slrx_recip (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic enable,

  input logic issue_valid,
  input logic [4:0] issue_dest,
  input logic [1:0] issue_kind,
  input logic [2:0] issue_slot,
  // verilator lint_off UNUSEDSIGNAL
  input logic [31:0] read_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic result_valid,
  output logic [4:0] result_dest,
  output logic [31:0] result_data,
  output logic [3:0] result_shift,
  output logic result_nonpositive,
  output logic [1:0] result_kind,
  output logic [2:0] result_slot
);

  localparam int STAGES = 4;

  logic gated_clk;
  logic operand_valid;
  logic [4:0] operand_dest;
  logic [1:0] operand_kind;
  logic [2:0] operand_slot;
  logic signed [15:0] operand;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0][4:0] stage_dest;
  logic [STAGES-1:0][1:0] stage_kind;
  logic [STAGES-1:0][2:0] stage_slot;
  logic [STAGES-1:0] stage_nonpositive;
  logic [STAGES-1:0][3:0] stage_shift;

  logic [3:0] leading;
  logic [14:0] normalized;
  logic [15:0] seed;
  logic [14:0] x_1;
  logic [15:0] seed_1;
  logic [22:0] product_low_2;
  logic [22:0] product_high_2;
  logic [15:0] seed_2;
  logic signed [9:0] delta_3;
  logic [15:0] seed_3;
  logic signed [26:0] seed_delta_4;
  logic [15:0] seed_4;
  logic signed [32:0] newton_error;
  logic [15:0] refined;
  logic [15:0] mantissa;

  slrx_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_dest <= '0;
      operand_kind <= '0;
      operand_slot <= '0;
      operand <= '0;
    end else begin
      operand_valid <= issue_valid;
      operand_dest <= issue_dest;
      operand_kind <= issue_kind;
      operand_slot <= issue_slot;
      operand <= read_data[15:0];
    end
  end

  // normalize into 2^14 to 2^15 - 1
  always_comb begin
    leading = 4'd15;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (operand[bit_index]) begin
        leading = 4'(14 - bit_index);
      end
    end
    normalized = operand[14:0] << leading;
  end

  // seed table, floor(2^31 / (2^15 + 2^9 i + 2^8) + 1/2)
  always_comb begin
    case (normalized[13:8])
      6'd0: seed = 16'd65028;
      6'd1: seed = 16'd64035;
      6'd2: seed = 16'd63072;
      6'd3: seed = 16'd62138;
      6'd4: seed = 16'd61231;
      6'd5: seed = 16'd60350;
      6'd6: seed = 16'd59494;
      6'd7: seed = 16'd58662;
      6'd8: seed = 16'd57852;
      6'd9: seed = 16'd57065;
      6'd10: seed = 16'd56299;
      6'd11: seed = 16'd55554;
      6'd12: seed = 16'd54828;
      6'd13: seed = 16'd54120;
      6'd14: seed = 16'd53431;
      6'd15: seed = 16'd52759;
      6'd16: seed = 16'd52103;
      6'd17: seed = 16'd51464;
      6'd18: seed = 16'd50840;
      6'd19: seed = 16'd50231;
      6'd20: seed = 16'd49637;
      6'd21: seed = 16'd49056;
      6'd22: seed = 16'd48489;
      6'd23: seed = 16'd47935;
      6'd24: seed = 16'd47393;
      6'd25: seed = 16'd46864;
      6'd26: seed = 16'd46346;
      6'd27: seed = 16'd45839;
      6'd28: seed = 16'd45344;
      6'd29: seed = 16'd44859;
      6'd30: seed = 16'd44384;
      6'd31: seed = 16'd43919;
      6'd32: seed = 16'd43464;
      6'd33: seed = 16'd43019;
      6'd34: seed = 16'd42582;
      6'd35: seed = 16'd42154;
      6'd36: seed = 16'd41734;
      6'd37: seed = 16'd41323;
      6'd38: seed = 16'd40920;
      6'd39: seed = 16'd40525;
      6'd40: seed = 16'd40137;
      6'd41: seed = 16'd39756;
      6'd42: seed = 16'd39383;
      6'd43: seed = 16'd39017;
      6'd44: seed = 16'd38657;
      6'd45: seed = 16'd38304;
      6'd46: seed = 16'd37958;
      6'd47: seed = 16'd37617;
      6'd48: seed = 16'd37283;
      6'd49: seed = 16'd36954;
      6'd50: seed = 16'd36631;
      6'd51: seed = 16'd36314;
      6'd52: seed = 16'd36003;
      6'd53: seed = 16'd35696;
      6'd54: seed = 16'd35395;
      6'd55: seed = 16'd35099;
      6'd56: seed = 16'd34808;
      6'd57: seed = 16'd34521;
      6'd58: seed = 16'd34239;
      6'd59: seed = 16'd33962;
      6'd60: seed = 16'd33689;
      6'd61: seed = 16'd33421;
      6'd62: seed = 16'd33157;
      6'd63: seed = 16'd32897;
      default: seed = 16'd32897;
    endcase
  end

  // newton step, with t = R(2^31 - x F, 15) kept as 32768 + delta so that the
  // second product is only 16 x 10 bits (delta stays within -252 to 254)
  always_comb begin
    newton_error = 33'sd1073758208 - $signed({10'd0, product_low_2}) - $signed({2'd0, product_high_2, 8'd0});
    refined = 16'(((32'(seed_4) << 15) + 32'(seed_delta_4) + 32'd32768) >> 16);
    mantissa = refined > 16'd32767 ? 16'd32767 : refined;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_dest <= '0;
      stage_kind <= '0;
      stage_slot <= '0;
      stage_nonpositive <= '0;
      stage_shift <= '0;
      x_1 <= '0;
      seed_1 <= '0;
      product_low_2 <= '0;
      product_high_2 <= '0;
      seed_2 <= '0;
      delta_3 <= '0;
      seed_3 <= '0;
      seed_delta_4 <= '0;
      seed_4 <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], operand_valid};
      stage_dest <= {stage_dest[STAGES-2:0], operand_dest};
      stage_kind <= {stage_kind[STAGES-2:0], operand_kind};
      stage_slot <= {stage_slot[STAGES-2:0], operand_slot};
      stage_nonpositive <= {stage_nonpositive[STAGES-2:0], operand <= 16'sd0};
      stage_shift <= {stage_shift[STAGES-2:0], leading};
      x_1 <= normalized;
      seed_1 <= seed;
      product_low_2 <= 23'(x_1 * seed_1[7:0]);
      product_high_2 <= 23'(x_1 * seed_1[15:8]);
      seed_2 <= seed_1;
      delta_3 <= 10'(newton_error >>> 15);
      seed_3 <= seed_2;
      seed_delta_4 <= 27'($signed({1'b0, seed_3}) * delta_3);
      seed_4 <= seed_3;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_dest <= '0;
      result_data <= '0;
      result_shift <= '0;
      result_nonpositive <= 1'b0;
      result_kind <= '0;
      result_slot <= '0;
    end else begin
      result_valid <= stage_valid[STAGES-1];
      result_dest <= stage_dest[STAGES-1];
      result_kind <= stage_kind[STAGES-1];
      result_slot <= stage_slot[STAGES-1];
      result_nonpositive <= stage_nonpositive[STAGES-1];
      result_shift <= stage_nonpositive[STAGES-1] ? 4'd15 : stage_shift[STAGES-1];
      result_data <= {16'd0, stage_nonpositive[STAGES-1] ? 16'd32767 : mantissa};
    end
  end

endmodule
