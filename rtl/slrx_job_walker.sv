module slrx_job_walker
  import slrx_pkg::*;
  import slrx_eq_pkg::*;
(
  input logic clk,
  input logic rst,

  input config_t core_config,
  input job_t job,
  input logic job_start,
  input logic job_abort,
  input logic [7:0] estimate_progress,
  input logic est_done,
  input logic group_space,

  output logic estimate_fetch,
  output logic [7:0] estimate_address,
  output logic [1:0] estimate_sel_a,
  output logic [1:0] estimate_sel_b,
  output logic estimate_half,
  input logic estimate_fetched,
  input logic estimate_idle,

  output logic sample_fetch,
  output logic [3:0] sample_symbol,
  output logic [10:0] sample_address,
  input logic sample_fetched,
  input logic sample_drop,
  input logic sample_idle,

  output logic flush,
  output logic run,
  output logic pair_ready,
  output pair_info_t pair_info,
  input logic pair_start,
  input logic sequencer_busy,
  input logic demapper_busy,

  output logic fill_valid,
  output logic fill_last,
  output logic [1:0] fill_modulation,
  output logic [3:0] fill_tag,
  output logic fill_kind,

  output logic active,
  output logic eq_done,
  output logic eq_drop
);

  typedef enum logic [3:0] {
    WALK_IDLE,
    WALK_SETUP,
    WALK_MASK,
    WALK_FIRST,
    WALK_RUN,
    WALK_STOP,
    WALK_FILL,
    WALK_DRAIN,
    WALK_DONE
  } walk_state_t;

  // interpolation entries of every psfch flag, dmrs code and symbol
  function automatic interp_t [127:0] interp_table();
    interp_t [127:0] table_value;
    for (int index = 0; index < 128; index++) begin
      table_value[index] = '0;
      if (index[5:4] != 2'd3) begin
        table_value[index] = interp_entry(index[6], index[5:4], index[3:0]);
      end
    end
    return table_value;
  endfunction

  localparam interp_t [127:0] INTERP = interp_table();

  walk_state_t state;
  logic kind;
  logic walk_done;
  logic any_started;
  logic fill_needed;
  logic est_done_seen;

  // job geometry
  logic [13:0] symbol_mask;
  logic [7:0] alloc_first;
  logic [7:0] alloc_end;
  logic [7:0] alloc_count;
  logic [7:0] pscch_pairs;
  logic [7:0] pscch_end;
  logic [3:0] pscch_last;
  logic [3:0] first_symbol;
  logic [7:0] first_pair;
  logic [3:0] last_symbol;
  logic [7:0] subch_pairs;
  logic [4:0] num_candidates;

  // position
  logic [3:0] symbol;
  logic [7:0] pair;
  logic [10:0] symbol_base;
  interp_t interp;
  logic [4:0] candidate;
  logic [7:0] candidate_base;
  logic [7:0] candidate_pair;
  logic [7:0] pscch_index_base;
  logic [7:0] pscch_index;

  logic [3:0] next_symbol;
  logic next_symbol_found;
  logic [3:0] lowest_symbol;
  logic [1:0] fill_group;
  logic [3:0] group_enables;
  logic estimate_ready;

  // next pssch data symbol above the current one
  always_comb begin
    lowest_symbol = '0;
    for (int index = 13; index >= 1; index--) begin
      if (symbol_mask[index]) begin
        lowest_symbol = 4'(index);
      end
    end
    next_symbol = '0;
    next_symbol_found = 1'b0;
    for (int index = 13; index >= 1; index--) begin
      if (symbol_mask[index] && 4'(index) > symbol) begin
        next_symbol = 4'(index);
        next_symbol_found = 1'b1;
      end
    end
  end

  // current pair
  always_comb begin
    pscch_index = pscch_index_base + candidate_pair;
    pair_info = '0;
    if (kind == JOB_PSCCH) begin
      estimate_address = 8'(PSCCH_STORE_BASE) + {1'b0, pscch_index[7:1]};
      estimate_sel_a = 2'(symbol - 4'd1);
      estimate_sel_b = 2'(symbol - 4'd1);
      estimate_half = pscch_index[0];
      pair_info.weight_a = 16'sd4096;
      pair_info.weight_b = 16'sd0;
      pair_info.two_layers = 1'b0;
      pair_info.modulation = 2'd0;
      pair_info.subcarrier0 = 1'b1;
      pair_info.subcarrier1 = pair[0];
      pair_info.packet_first = symbol == 4'd1 && candidate_pair == 8'd0;
      pair_info.packet_last = symbol == pscch_last && candidate_pair == pscch_pairs - 8'd1;
      pair_info.tag = candidate[3:0];
      pair_info.kind = JOB_PSCCH;
      estimate_ready = est_done_seen;
    end else begin
      estimate_address = pair;
      estimate_sel_a = interp.index_a;
      estimate_sel_b = interp.index_b;
      estimate_half = 1'b0;
      pair_info.weight_a = interp.weight_a;
      pair_info.weight_b = interp.weight_b;
      pair_info.two_layers = job.layers;
      pair_info.modulation = job.modulation;
      pair_info.subcarrier0 = 1'b1;
      pair_info.subcarrier1 = 1'b1;
      pair_info.packet_first = !any_started;
      pair_info.packet_last = symbol == last_symbol && pair == alloc_end - 8'd1;
      pair_info.tag = job.tag;
      pair_info.kind = JOB_PSSCH;
      estimate_ready = est_done_seen
                       || (symbol == first_symbol && 9'(estimate_progress) + 9'(first_pair) > 9'(pair));
    end
    sample_symbol = symbol;
    sample_address = symbol_base + 11'(pair);
    group_enables[0] = pair_info.subcarrier0;
    group_enables[1] = pair_info.subcarrier0 && pair_info.two_layers;
    group_enables[2] = pair_info.subcarrier1;
    group_enables[3] = pair_info.subcarrier1 && pair_info.two_layers;
  end

  assign run = state == WALK_RUN && !job_abort;
  assign estimate_fetch = state == WALK_RUN && !walk_done && estimate_ready;
  assign sample_fetch = state == WALK_RUN && !walk_done;
  assign pair_ready = run && !walk_done && estimate_fetched && sample_fetched;
  assign flush = state == WALK_STOP;
  assign active = state != WALK_IDLE;

  // zero groups that complete a packet after a drop
  assign fill_valid = state == WALK_FILL && group_enables[fill_group] && (fill_group != 2'd0 || group_space);
  assign fill_last = pair_info.packet_last && (fill_group == 2'd3 || !(|(group_enables >> (fill_group + 2'd1))));
  assign fill_modulation = pair_info.modulation;
  assign fill_tag = pair_info.tag;
  assign fill_kind = pair_info.kind;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WALK_IDLE;
      kind <= JOB_PSSCH;
      walk_done <= 1'b0;
      any_started <= 1'b0;
      fill_needed <= 1'b0;
      est_done_seen <= 1'b0;
      symbol_mask <= '0;
      alloc_first <= '0;
      alloc_end <= '0;
      alloc_count <= '0;
      pscch_pairs <= '0;
      pscch_end <= '0;
      pscch_last <= '0;
      first_symbol <= '0;
      first_pair <= '0;
      last_symbol <= '0;
      subch_pairs <= '0;
      num_candidates <= '0;
      symbol <= '0;
      pair <= '0;
      symbol_base <= '0;
      interp <= '0;
      candidate <= '0;
      candidate_base <= '0;
      candidate_pair <= '0;
      pscch_index_base <= '0;
      fill_group <= '0;
      eq_done <= 1'b0;
      eq_drop <= 1'b0;
    end else begin
      eq_done <= 1'b0;
      eq_drop <= 1'b0;
      if (est_done) begin
        est_done_seen <= 1'b1;
      end

      case (state)
        WALK_IDLE: begin
          if (job_start) begin
            state <= WALK_SETUP;
            kind <= job.kind;
            est_done_seen <= 1'b0;
            any_started <= 1'b0;
            walk_done <= 1'b0;
            fill_needed <= 1'b0;
          end
        end

        // geometry of the job, spread over three cycles for timing
        WALK_SETUP: begin
          state <= WALK_MASK;
          alloc_first <= alloc_first_pair(job, core_config);
          alloc_count <= alloc_num_pairs(job, core_config);
          pscch_pairs <= pscch_num_pairs(core_config);
          pscch_last <= pscch_last_symbol(core_config);
          last_symbol <= last_data_symbol(job.psfch_slot);
          subch_pairs <= 8'(core_config.subch_size * PAIRS_PER_RB);
          num_candidates <= core_config.num_subch;
          symbol_mask <= data_symbol_mask(job.psfch_slot, job.dmrs_code);
          candidate <= '0;
          candidate_base <= '0;
          candidate_pair <= '0;
          pscch_index_base <= '0;
        end

        // a pscch that covers the allocation leaves its symbols without pssch data
        WALK_MASK: begin
          state <= WALK_FIRST;
          alloc_end <= alloc_first + alloc_count;
          pscch_end <= alloc_first + pscch_pairs;
          if (alloc_count <= pscch_pairs) begin
            symbol_mask <= symbol_mask & ~(pscch_last == 4'd3 ? 14'b1110 : 14'b0110);
          end
        end

        // first pair
        WALK_FIRST: begin
          state <= WALK_RUN;
          if (kind == JOB_PSCCH) begin
            symbol <= 4'd1;
            pair <= '0;
            symbol_base <= 11'(NUM_PAIRS);
            walk_done <= num_candidates == 5'd0 || pscch_pairs == 8'd0;
          end else begin
            symbol <= lowest_symbol;
            pair <= lowest_symbol <= pscch_last ? pscch_end : alloc_first;
            first_symbol <= lowest_symbol;
            first_pair <= lowest_symbol <= pscch_last ? pscch_end : alloc_first;
            symbol_base <= 11'(lowest_symbol * NUM_PAIRS);
            interp <= INTERP[{job.psfch_slot, job.dmrs_code, lowest_symbol}];
            walk_done <= !(|symbol_mask) || alloc_count == 8'd0;
          end
        end

        WALK_RUN: begin
          if (job_abort) begin
            state <= WALK_STOP;
            fill_needed <= !walk_done && !pair_info.packet_first;
          end else if (walk_done) begin
            state <= WALK_DRAIN;
          end else if (sample_drop) begin
            state <= WALK_STOP;
            eq_drop <= 1'b1;
            fill_needed <= !pair_info.packet_first;
          end
        end

        // in-flight pairs finish before any zero group
        WALK_STOP: begin
          if (!sequencer_busy && estimate_idle && sample_idle) begin
            state <= fill_needed ? WALK_FILL : WALK_DRAIN;
            fill_group <= '0;
          end
        end

        WALK_FILL: begin
          if (fill_group != 2'd0 || group_space) begin
            fill_group <= fill_group + 2'd1;
            if (fill_group == 2'd3 && pair_info.packet_last) begin
              state <= WALK_DRAIN;
            end
          end
        end

        WALK_DRAIN: begin
          if (!sequencer_busy && !demapper_busy && estimate_idle && sample_idle) begin
            state <= WALK_DONE;
          end
        end

        WALK_DONE: begin
          state <= WALK_IDLE;
          eq_done <= 1'b1;
        end

        default: begin
          state <= WALK_IDLE;
        end
      endcase

      // step to the next pair when one starts or is filled
      if ((state == WALK_RUN && pair_start)
          || (state == WALK_FILL && fill_group == 2'd3 && !pair_info.packet_last)) begin
        any_started <= 1'b1;
        if (kind == JOB_PSCCH) begin
          if (candidate_pair != pscch_pairs - 8'd1) begin
            candidate_pair <= candidate_pair + 8'd1;
            pair <= pair + 8'd1;
          end else if (symbol != pscch_last) begin
            candidate_pair <= '0;
            pair <= candidate_base;
            symbol <= symbol + 4'd1;
            symbol_base <= symbol_base + 11'(NUM_PAIRS);
          end else begin
            candidate_pair <= '0;
            candidate <= candidate + 5'd1;
            candidate_base <= candidate_base + subch_pairs;
            pair <= candidate_base + subch_pairs;
            pscch_index_base <= pscch_index_base + pscch_pairs;
            symbol <= 4'd1;
            symbol_base <= 11'(NUM_PAIRS);
            walk_done <= candidate == num_candidates - 5'd1;
          end
        end else begin
          if (pair != alloc_end - 8'd1) begin
            pair <= pair + 8'd1;
          end else if (next_symbol_found && next_symbol <= last_symbol) begin
            symbol <= next_symbol;
            pair <= next_symbol <= pscch_last ? pscch_end : alloc_first;
            symbol_base <= 11'(next_symbol * NUM_PAIRS);
            interp <= INTERP[{job.psfch_slot, job.dmrs_code, next_symbol}];
          end else begin
            walk_done <= 1'b1;
          end
        end
      end
    end
  end

endmodule
