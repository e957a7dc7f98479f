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
  input  logic [3:0] next_symbol,
  input  logic [5:0] jump_offset,
  input  logic step_valid,
  input  logic [1:0] step_index,
  input  logic step_group,
  input  logic step_save,
  input  logic step_return,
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
  logic [13:0] symbol_low;
  logic [13:0] symbol_high;
  logic pipe_clk;

  // N_ID factor times the symbol of the coming jump, in two halves, so the jump itself adds three words
  always_ff @(posedge clk) begin
    symbol_low <= 14'(id_factor * next_symbol[1:0]);
    symbol_high <= 14'(id_factor * {next_symbol[3:2], 2'd0});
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
    stage1_product <= base_product + symbol_low + symbol_high;
    stage2_index <= stage1_index;
    stage2_offset <= stage1_offset;
    stage2_state <= stage2_next;
    stage3_index <= stage2_index;
    stage3_offset <= stage2_offset;
    stage3_state <= stage3_next;
  end

  // x2 state of each dmrs symbol slot, with the low bits it will hold after this cycle
  logic [3:0][3:0] x2_next_bits;
  logic [3:0] x2_clk;

  for (genvar q = 0; q < 4; q++) begin : g_x2
    logic load;
    logic step;
    logic [30:0] state;
    logic [30:0] stepped;

    assign load = stage3_valid && stage3_index == 2'(q);
    assign step = step_valid && step_index == 2'(q);
    assign stepped = step_half ? x2_power_2(state) : x2_power_4(state);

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
      end else begin
        state <= stepped;
      end
    end

    assign x2_next_bits[q] = load ? jump_result[3:0] : step ? stepped[3:0] : state[3:0];
  end

  // x1 is common to every symbol and restarts with slot 0 of a jump. A group that is visited twice saves
  // its state at the end of the first visit and returns to it after the next group's first visit.
  logic [30:0] x1_state;
  logic [30:0] x1_next;
  logic [30:0] x1_saved;
  logic save_clk;

  always_comb begin
    x1_next = x1_state;
    if (stage3_valid && stage3_index == 2'd0) begin
      x1_next = x1_start(stage3_offset);
    end else if (step_valid && step_return) begin
      x1_next = x1_saved;
    end else if (step_valid && step_group) begin
      x1_next = step_half ? x1_power_2(x1_state) : x1_power_4(x1_state);
    end
  end

  always_ff @(posedge clk) begin
    x1_state <= x1_next;
  end

  slrx_clock_gate u_save_gate (
    .clk(clk),
    .enable(step_valid && step_save),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(save_clk)
  );

  always_ff @(posedge save_clk) begin
    x1_saved <= x1_state;
  end

  // read_index comes a cycle ahead, so the bits are taken from the next state
  always_ff @(posedge clk) begin
    sequence_bits <= x1_next[3:0] ^ x2_next_bits[read_index];
  end

endmodule
