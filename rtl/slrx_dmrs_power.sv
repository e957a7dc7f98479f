module slrx_dmrs_power (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic clear,
  input  logic cancel,
  input  logic sample_valid,
  input  logic [31:0] sample0,
  input  logic [31:0] sample1,
  input  logic finish,
  input  logic [7:0] source,
  output logic busy,
  output logic pop,
  output logic rsrp_valid,
  output logic [31:0] rsrp_record,
  input  logic rsrp_ready
);

  // four reads wait here, each giving four values to the squarer
  logic [255:0] entries;
  logic [3:0] entry_clk;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] entry_count;
  logic [1:0] value_index;
  logic take;

  assign take = entry_count != 3'd0;
  assign pop = take && value_index == 2'd3;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [63:0] data;

    slrx_clock_gate u_gate (
      .clk(clk),
      .enable(sample_valid && write_pointer == 2'(i)),
      .rst(rst),
      .scan_en(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data <= {sample1, sample0};
    end

    assign entries[64 * i +: 64] = data;
  end

  always_ff @(posedge clk) begin
    if (rst || clear || cancel) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      entry_count <= 3'd0;
      value_index <= 2'd0;
    end else begin
      if (sample_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take) begin
        value_index <= value_index + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      entry_count <= entry_count + 3'(sample_valid) - 3'(pop);
    end
  end

  // squares in two steps, a = 256 aH + aL with aH signed and aL unsigned
  logic square_clk;
  logic operand_valid;
  logic operand_second;
  logic signed [15:0] operand;
  logic signed [7:0] high;
  logic [7:0] low;
  logic part_valid;
  logic part_second;
  logic [14:0] high_square;
  logic signed [16:0] cross_product;
  logic [15:0] low_square;
  logic square_valid;
  logic square_second;
  logic [30:0] square;
  logic [30:0] first_square;
  logic power_valid;
  logic [24:0] element_power;
  logic [33:0] power_sum;

  assign high = operand[15:8];
  assign low = operand[7:0];

  slrx_clock_gate u_square_gate (
    .clk(clk),
    .enable(take | operand_valid | part_valid | square_valid),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(square_clk)
  );

  always_ff @(posedge square_clk) begin
    operand <= entries[{read_pointer, value_index, 4'd0} +: 16];
    operand_second <= value_index[0];
    high_square <= 15'(16'(high * high));
    cross_product <= high * $signed({1'b0, low});
    low_square <= low * low;
    part_second <= operand_second;
    square <= 31'({high_square, 16'd0} + 32'($signed({cross_product, 9'd0})) + 32'(low_square));
    square_second <= part_second;
    if (square_valid && !square_second) begin
      first_square <= square;
    end
    element_power <= 25'((32'(first_square) + 32'(square)) >> 7);
  end

  always_ff @(posedge clk) begin
    if (rst || clear || cancel) begin
      operand_valid <= 1'b0;
      part_valid <= 1'b0;
      square_valid <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      operand_valid <= take;
      part_valid <= operand_valid;
      square_valid <= part_valid;
      power_valid <= square_valid && square_second;
    end
  end

  // record after the last element, scaled one bit a cycle
  typedef enum logic [1:0] {
    RECORD_IDLE,
    RECORD_DRAIN,
    RECORD_SCALE,
    RECORD_SEND
  } record_state_t;

  record_state_t record_state;
  logic [4:0] exponent;
  logic pipe_empty;
  logic scaled;

  assign pipe_empty = !take && !operand_valid && !part_valid && !square_valid && !power_valid;
  assign scaled = power_sum[33:15] == 19'd0;

  always_ff @(posedge clk) begin
    if (clear) begin
      power_sum <= 34'd0;
    end else if (power_valid) begin
      power_sum <= power_sum + 34'(element_power);
    end else if (record_state == RECORD_SCALE && !scaled) begin
      power_sum <= power_sum >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_state <= RECORD_IDLE;
      rsrp_valid <= 1'b0;
    end else begin
      case (record_state)
        RECORD_IDLE: begin
          exponent <= 5'd0;
          if (finish) begin
            record_state <= RECORD_DRAIN;
          end
        end
        RECORD_DRAIN: begin
          if (cancel) begin
            record_state <= RECORD_IDLE;
          end else if (pipe_empty) begin
            record_state <= RECORD_SCALE;
          end
        end
        RECORD_SCALE: begin
          if (scaled) begin
            record_state <= RECORD_SEND;
            rsrp_valid <= 1'b1;
            rsrp_record <= {slrx_pkg::RECORD_RSRP, source, exponent, power_sum[14:0]};
          end else begin
            exponent <= exponent + 5'd1;
          end
        end
        RECORD_SEND: begin
          if (rsrp_ready) begin
            record_state <= RECORD_IDLE;
            rsrp_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  assign busy = record_state != RECORD_IDLE;

endmodule
