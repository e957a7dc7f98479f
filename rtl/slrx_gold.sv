module slrx_gold
  import slrx_gold_jump_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [5:0] slot,
  input  logic [15:0] n_id,
  input  logic jump_valid,
  input  logic [1:0] jump_index,
  input  logic [3:0] jump_symbol,
  input  logic [5:0] jump_offset,
  input  logic step_valid,
  input  logic [1:0] step_index,
  input  logic step_group,
  input  logic step_half,
  input  logic [1:0] read_index,
  output logic [3:0] sequence_bits
);

  // slot part of c_init, (14 n + 1)(2 N_ID + 1) mod 2^14
  logic [13:0] id_factor;
  logic [9:0] slot_term;
  logic [13:0] base_low;
  logic [8:0] base_high;
  logic [13:0] base_product;

  assign slot_term = 10'(slot) * 10'd14 + 10'd1;

  always_ff @(posedge clk) begin
    id_factor <= {n_id[12:0], 1'b1};
    base_low <= 14'(slot_term[4:0] * {n_id[12:0], 1'b1});
    base_high <= 9'(slot_term[9:5] * {n_id[7:0], 1'b1});
    base_product <= base_low + {base_high, 5'd0};
  end

  // jump pipeline
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic [1:0] stage1_index;
  logic [1:0] stage2_index;
  logic [1:0] stage3_index;
  logic [5:0] stage1_offset;
  logic [5:0] stage2_offset;
  logic [5:0] stage3_offset;
  logic [13:0] stage1_product;
  logic [30:0] stage2_state;
  logic [30:0] stage3_state;
  logic [30:0] stage2_next;
  logic [30:0] stage3_next;
  logic [30:0] jump_result;
  logic [13:0] symbol_product;
  logic pipe_clk;

  always_comb begin
    symbol_product = base_product;
    for (int i = 0; i < 4; i++) begin
      if (jump_symbol[i]) begin
        symbol_product = symbol_product + (id_factor << i);
      end
    end
  end

  always_comb begin
    stage2_next = x2_power_1600({stage1_product, n_id, 1'b0});
    if (stage1_offset[0]) begin
      stage2_next = x2_power_6(stage2_next);
    end
    if (stage1_offset[1]) begin
      stage2_next = x2_power_12(stage2_next);
    end
  end

  always_comb begin
    stage3_next = stage2_state;
    if (stage2_offset[2]) begin
      stage3_next = x2_power_24(stage3_next);
    end
    if (stage2_offset[3]) begin
      stage3_next = x2_power_48(stage3_next);
    end
  end

  always_comb begin
    jump_result = stage3_state;
    if (stage3_offset[4]) begin
      jump_result = x2_power_96(jump_result);
    end
    if (stage3_offset[5]) begin
      jump_result = x2_power_192(jump_result);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= jump_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  slrx_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(jump_valid | stage1_valid | stage2_valid),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    stage1_index <= jump_index;
    stage1_offset <= jump_offset;
    stage1_product <= symbol_product;
    stage2_index <= stage1_index;
    stage2_offset <= stage1_offset;
    stage2_state <= stage2_next;
    stage3_index <= stage2_index;
    stage3_offset <= stage2_offset;
    stage3_state <= stage3_next;
  end

  // x2 state of each dmrs symbol slot
  logic [3:0][30:0] x2_state;
  logic [3:0] x2_clk;

  for (genvar q = 0; q < 4; q++) begin : g_x2
    logic load;
    logic step;
    logic [30:0] state;

    assign load = stage3_valid && stage3_index == 2'(q);
    assign step = step_valid && step_index == 2'(q);

    slrx_clock_gate u_gate (
      .clk(clk),
      .enable(load | step),
      .rst(rst),
      .scan_en(scan_en),
      .gated_clk(x2_clk[q])
    );

    always_ff @(posedge x2_clk[q]) begin
      if (load) begin
        state <= jump_result;
      end else if (step_half) begin
        state <= x2_power_2(state);
      end else begin
        state <= x2_power_4(state);
      end
    end

    assign x2_state[q] = state;
  end

  // x1 is common to every symbol and restarts with slot 0 of a jump
  logic [30:0] x1_state;
  logic x1_load;

  assign x1_load = stage3_valid && stage3_index == 2'd0;

  always_ff @(posedge clk) begin
    if (x1_load) begin
      x1_state <= x1_start(stage3_offset);
    end else if (step_valid && step_group) begin
      if (step_half) begin
        x1_state <= x1_power_2(x1_state);
      end else begin
        x1_state <= x1_power_4(x1_state);
      end
    end
  end

  logic [3:0] read_bits;

  always_comb begin
    case (read_index)
      2'd0: read_bits = x2_state[0][3:0];
      2'd1: read_bits = x2_state[1][3:0];
      2'd2: read_bits = x2_state[2][3:0];
      default: read_bits = x2_state[3][3:0];
    endcase
  end

  assign sequence_bits = x1_state[3:0] ^ read_bits;

endmodule
