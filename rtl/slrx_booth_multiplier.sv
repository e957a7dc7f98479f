module slrx_booth_multiplier #(
  parameter int WIDTH = 40
) (
  input logic signed [15:0] a,
  input logic signed [15:0] b,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // sum + carry equals a x b modulo 2^WIDTH, so the caller adds both rows
  // without a carry-propagate adder in this stage
  logic [8:0][WIDTH-1:0] rows;
  logic [16:0] digits;
  logic [WIDTH-1:0] level1_sum [3];
  logic [WIDTH-1:0] level1_carry [3];
  logic [WIDTH-1:0] level2_sum [2];
  logic [WIDTH-1:0] level2_carry [2];
  logic [WIDTH-1:0] level3_sum;
  logic [WIDTH-1:0] level3_carry;

  function automatic logic [WIDTH-1:0] majority(logic [WIDTH-1:0] x, logic [WIDTH-1:0] y, logic [WIDTH-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // radix-4 partial products, a negative one inverted with its one in the last row
  always_comb begin
    logic [WIDTH-1:0] single;
    logic [WIDTH-1:0] double;
    logic [WIDTH-1:0] magnitude;
    logic negative;
    digits = {b, 1'b0};
    single = WIDTH'(a);
    double = WIDTH'(a) << 1;
    rows[8] = '0;
    for (int index = 0; index < 8; index++) begin
      case (digits[2 * index +: 3])
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = single;
        3'b011, 3'b100: magnitude = double;
        default: magnitude = '0;
      endcase
      negative = digits[2 * index + 2] && !(&digits[2 * index +: 2]);
      rows[index] = (negative ? ~magnitude : magnitude) << (2 * index);
      rows[8][2 * index] = negative;
    end
  end

  // carry-save reduction, 9 rows to 2
  always_comb begin
    for (int group = 0; group < 3; group++) begin
      level1_sum[group] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
      level1_carry[group] = majority(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
    level2_carry[0] = majority(level1_sum[0], level1_carry[0], level1_sum[1]);
    level2_sum[1] = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
    level2_carry[1] = majority(level1_carry[1], level1_sum[2], level1_carry[2]);
    level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
    level3_carry = majority(level2_sum[0], level2_carry[0], level2_sum[1]);
    sum = level3_sum ^ level3_carry ^ level2_carry[1];
    carry = majority(level3_sum, level3_carry, level2_carry[1]);
  end

endmodule
