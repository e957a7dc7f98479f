module slrx_estimator
  import slrx_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  config_t core_config,
  input  job_t job,
  input  logic job_start,
  input  logic job_abort,
  output logic est_busy,
  output logic est_done,
  output logic est_drop,
  input  symbol_state_t [13:0] symbol_state,
  output logic read_req,
  output logic read_parity,
  output logic [10:0] read_addr,
  input  logic read_grant,
  input  logic read_valid,
  input  logic [31:0] read_data0,
  input  logic [31:0] read_data1,
  output logic store_write,
  output logic [1:0] store_sel,
  output logic [7:0] store_addr,
  output logic [127:0] store_data,
  output logic [7:0] estimate_progress,
  output logic rsrp_valid,
  output logic [31:0] rsrp_record,
  input  logic rsrp_ready
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PREPARE,
    STATE_CHECK,
    STATE_RUN,
    STATE_DRAIN
  } state_t;

  // store writes of a read pair
  typedef struct packed {
    logic [1:0] slot;
    logic odd;
    logic even;
    logic repeat_write;
    logic [7:0] addr;
    logic progress;
    logic final_write;
  } write_tag_t;

  typedef struct packed {
    logic position;
    logic pair_end;
    logic unit_end;
    logic group_step;
    logic group_save;
    logic group_return;
    logic rsrp;
    write_tag_t write;
  } tag_t;

  // a despread sum shifted by two lies within [-32768, 32768], so only +32768 needs clamping
  function automatic logic [15:0] clamp(logic [16:0] value);
    return value[15:0] ^ {16{!value[16] && value[15]}};
  endfunction

  function automatic logic [31:0] midpoint(logic [31:0] a, logic [31:0] b);
    return {16'((17'($signed(a[31:16])) + 17'($signed(b[31:16])) + 17'sd1) >>> 1),
            16'((17'($signed(a[15:0])) + 17'($signed(b[15:0])) + 17'sd1) >>> 1)};
  endfunction

  // yI + yQ and yI - yQ of both antennas, from which every descrambled part is picked
  function automatic logic [67:0] sum_difference(logic [63:0] samples);
    logic [16:0] sample_real;
    logic [16:0] sample_imag;
    logic [67:0] result;
    for (int a = 0; a < 2; a++) begin
      sample_real = 17'($signed(samples[32 * a +: 16]));
      sample_imag = 17'($signed(samples[32 * a + 16 +: 16]));
      result[34 * a +: 17] = sample_real + sample_imag;
      result[34 * a + 17 +: 17] = sample_real - sample_imag;
    end
    return result;
  endfunction

  // y conj(s) with s = (1 - 2 c(2m)) + j (1 - 2 c(2m + 1)), each part in ones' complement.
  // The carry that completes a negated part is added later by the despreading adder.
  function automatic logic [67:0] descramble(logic [67:0] sums, logic [1:0] bits);
    logic [67:0] result;
    for (int a = 0; a < 2; a++) begin
      if (bits[0] == bits[1]) begin
        result[34 * a +: 17] = sums[34 * a +: 17] ^ {17{bits[0]}};
        result[34 * a + 17 +: 17] = sums[34 * a + 17 +: 17] ^ {17{!bits[1]}};
      end else begin
        result[34 * a +: 17] = sums[34 * a + 17 +: 17] ^ {17{bits[0]}};
        result[34 * a + 17 +: 17] = sums[34 * a +: 17] ^ {17{!bits[1]}};
      end
    end
    return result;
  endfunction

  // carries of the two ones' complement parts and the rounding constant, for the sum and the difference
  // of each antenna part
  function automatic logic [23:0] despread_offsets(logic [1:0] first_bits, logic [1:0] second_bits);
    logic [1:0] first_negative;
    logic [1:0] second_negative;
    logic [23:0] result;
    first_negative = {!first_bits[1], first_bits[0]};
    second_negative = {!second_bits[1], second_bits[0]};
    for (int a = 0; a < 2; a++) begin
      for (int part = 0; part < 2; part++) begin
        result[12 * a + 6 * part +: 3] = 3'd2 + 3'(first_negative[part]) + 3'(second_negative[part]);
        result[12 * a + 6 * part + 3 +: 3] = 3'd2 + 3'(first_negative[part]) + 3'(!second_negative[part]);
      end
    end
    return result;
  endfunction

  // first of the two dmrs symbols around the first data symbol, or of the nearest pair
  function automatic logic [1:0] first_pair_index(logic covers);
    logic [13:0] mask;
    logic [3:0] first_symbol;
    logic [1:0] index;
    mask = data_symbol_mask(job.psfch_slot, job.dmrs_code);
    first_symbol = 4'd0;
    for (int s = 12; s >= 1; s--) begin
      if (mask[s] && (4'(s) > pscch_last_symbol(core_config) || covers)) begin
        first_symbol = 4'(s);
      end
    end
    index = 2'd0;
    for (int d = 1; d < 3; d++) begin
      if (3'(d) + 3'd1 < dmrs_count(job.dmrs_code) && first_symbol > dmrs_symbol(job.psfch_slot, job.dmrs_code, 2'(d))) begin
        index = 2'(d);
      end
    end
    return index;
  endfunction

  state_t state;
  logic is_pscch;
  logic layer_two;

  // job setup, two cycles from job_start
  logic setup_clk;
  logic [4:0] alloc_rb_first;
  logic [4:0] alloc_rb_count;
  logic [4:0] pscch_end_rb;
  logic covers_pscch;
  logic [13:0] needed_symbols;
  logic [2:0] slot_count;
  logic [3:0][1:0] slot_sel;
  logic [3:0][10:0] slot_base;
  logic [6:0] first_group;
  logic [5:0] first_offset;
  logic [6:0] start_group;
  logic [7:0] start_pair;
  logic [4:0] pscch_rb_count;
  logic [6:0] pscch_group_count;
  logic [3:0][3:0] slot_symbol;
  logic [1:0][6:0] first_slot_base;
  logic [1:0] first_slot_rsrp;
  logic [1:0][3:0] first_symbol;
  logic first_read_go;

  logic [13:0] needed_next;
  logic [4:0] rb_first_next;
  logic [1:0] first_index;
  logic [2:0] count_next;
  logic [3:0][1:0] order_next;
  logic [3:0][3:0] symbol_next;
  logic [4:0] start_rb;

  assign rb_first_next = 5'(job.start_subch * core_config.subch_size);

  always_comb begin
    needed_next = 14'd0;
    if (job.kind == JOB_PSCCH) begin
      for (int s = 1; s <= 3; s++) begin
        if (4'(s) <= pscch_last_symbol(core_config)) begin
          needed_next[s] = 1'b1;
        end
      end
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (3'(d) < dmrs_count(job.dmrs_code)) begin
          needed_next[dmrs_symbol(job.psfch_slot, job.dmrs_code, 2'(d))] = 1'b1;
        end
      end
    end
  end

  // dmrs processing order
  always_comb begin
    int position;
    position = 2;
    first_index = first_pair_index(covers_pscch);
    order_next = '0;
    symbol_next = '0;
    if (job.kind == JOB_PSCCH) begin
      count_next = core_config.pscch_symbols ? 3'd3 : 3'd2;
      for (int q = 0; q < 4; q++) begin
        order_next[q] = 2'(q);
        symbol_next[q] = 4'(q + 1);
      end
    end else begin
      count_next = dmrs_count(job.dmrs_code);
      order_next[0] = first_index;
      order_next[1] = first_index + 2'd1;
      for (int d = 0; d < 4; d++) begin
        if (3'(d) < count_next && 2'(d) != first_index && 2'(d) != first_index + 2'd1) begin
          order_next[position[1:0]] = 2'(d);
          position = position + 1;
        end
      end
      for (int q = 0; q < 4; q++) begin
        symbol_next[q] = dmrs_symbol(job.psfch_slot, job.dmrs_code, order_next[q]);
      end
    end
  end

  // symbol checks
  logic [13:0] symbol_go;
  logic [13:0] symbol_drop;
  logic check_go;
  logic check_drop;

  always_comb begin
    for (int s = 0; s < 14; s++) begin
      symbol_go[s] = symbol_check(symbol_state[s], job.slot) == SYMBOL_GO;
      symbol_drop[s] = symbol_check(symbol_state[s], job.slot) == SYMBOL_DROP;
    end
  end

  assign check_go = (needed_symbols & ~symbol_go) == 14'd0;
  assign check_drop = (needed_symbols & symbol_drop) != 14'd0;

  // the first data symbol lies in the pscch symbols exactly when the allocation is wider than the pscch
  assign start_rb = covers_pscch ? pscch_end_rb : alloc_rb_first;

  slrx_clock_gate u_setup_gate (
    .clk(clk),
    .enable(job_start | (state == STATE_PREPARE)),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(setup_clk)
  );

  // local copies of the job kind, because they steer most of the datapath
  always_ff @(posedge setup_clk) begin
    is_pscch <= job.kind == JOB_PSCCH;
    layer_two <= job.layers && job.kind != JOB_PSCCH;
    alloc_rb_first <= rb_first_next;
    alloc_rb_count <= 5'(job.num_subch * core_config.subch_size);
    pscch_end_rb <= rb_first_next + core_config.pscch_rbs;
    covers_pscch <= alloc_num_pairs(job, core_config) > pscch_num_pairs(core_config);
    needed_symbols <= needed_next;
    slot_count <= count_next;
    slot_sel <= order_next;
    slot_symbol <= symbol_next;
    for (int q = 0; q < 4; q++) begin
      slot_base[q] <= 11'(symbol_next[q]) * 11'd144;
    end
    first_group <= 7'(alloc_rb_first * 2'd3);
    first_offset <= 6'({alloc_rb_first, 1'b0});
    start_group <= 7'(start_rb * 2'd3);
    start_pair <= 8'(start_rb * 3'd6);
    pscch_rb_count <= core_config.pscch_rbs;
    pscch_group_count <= 7'(core_config.pscch_rbs * 2'd3);
    first_read_go <= (needed_next & ~symbol_go) == 14'd0;

    // grid base over 16 and rsrp flag of slot 0, for either value of covers_pscch
    for (int c = 0; c < 2; c++) begin
      first_slot_base[c] <= 7'(dmrs_symbol(job.psfch_slot, job.dmrs_code, first_pair_index(1'(c))) * 4'd9);
      first_slot_rsrp[c] <= first_pair_index(1'(c)) == 2'd0;
      first_symbol[c] <= dmrs_symbol(job.psfch_slot, job.dmrs_code, first_pair_index(1'(c)));
    end
  end

  // segments: the pssch pass from the first data pair, its wrap, and each pscch candidate
  logic [6:0] segment_last;
  logic [5:0] segment_offset;
  logic segment_wrap;
  logic segment_final;
  logic segment_ready;
  logic [4:0] candidate;
  logic [4:0] candidate_rb;
  logic [4:0] candidate_next;
  logic [6:0] alloc_top_group;
  logic empty_job;
  logic jump_valid;
  logic [1:0] jump_slot;
  logic [3:0] next_symbol;

  // read cursor: group, slot in processing order, read within the unit
  logic [6:0] cursor_group;
  logic [1:0] cursor_slot;
  logic cursor_position;
  logic cursor_paired;
  logic cursor_low;
  logic cursor_high;
  logic [1:0] visit_first;
  logic [7:0] cursor_word;
  logic cursor_done;
  logic [1:0] next_slot;
  logic next_position;
  tag_t request_tag;
  tag_t item_tag;
  logic item_gap;
  logic request_gap;
  logic top_unit;
  logic tail_unit;
  logic slot_last;
  logic unit_last;
  logic group_last;
  logic segment_end;
  logic rsrp_item;
  logic [2:0] power_reads;
  logic power_pop;
  logic first_read;
  logic [10:0] first_read_addr;
  logic load_request;
  logic next_segment;

  assign candidate_next = candidate_rb + core_config.subch_size;
  assign alloc_top_group = 7'(alloc_rb_first) * 7'd3 + 7'(alloc_rb_count) * 7'd3 - 7'd1;
  assign empty_job = is_pscch && (pscch_rb_count == 5'd0 || core_config.num_subch == 5'd0);

  assign top_unit = cursor_group == segment_last && !segment_wrap;
  assign tail_unit = cursor_group == segment_last && segment_wrap;
  assign slot_last = cursor_low ? cursor_slot == 2'd1 : 3'(cursor_slot) == slot_count - 3'd1;
  assign unit_last = is_pscch && top_unit ? !cursor_position : cursor_position;
  assign group_last = unit_last && slot_last;
  assign segment_end = group_last && cursor_group == segment_last;
  assign rsrp_item = !is_pscch && core_config.rsrp_enable && slot_sel[cursor_slot] == 2'd0 && !tail_unit;

  // each pssch group is read once per dmrs symbol and gives pair 2g and, with the group below, pair 2g - 1.
  // The wrap ends by reading the start group again for the pair below it.
  always_comb begin
    item_tag.position = cursor_position;
    item_tag.pair_end = is_pscch || cursor_position;
    item_tag.unit_end = unit_last;
    item_tag.group_step = group_last && !(cursor_low && !cursor_paired);
    item_tag.group_save = group_last && cursor_low && cursor_paired;
    item_tag.group_return = group_last && cursor_low && !cursor_paired;
    item_tag.rsrp = first_read ? core_config.rsrp_enable && first_slot_rsrp[covers_pscch] : rsrp_item;
    item_tag.write.slot = cursor_slot;
    item_tag.write.final_write = segment_end && segment_final;
    if (is_pscch) begin
      item_tag.write.odd = cursor_position;
      item_tag.write.even = top_unit && !cursor_position;
      item_tag.write.repeat_write = 1'b0;
      item_tag.write.addr = 8'(PSCCH_STORE_BASE) + cursor_word;
      item_tag.write.progress = slot_last && !segment_wrap;
    end else begin
      item_tag.write.odd = !cursor_paired;
      item_tag.write.even = !tail_unit;
      item_tag.write.repeat_write = top_unit;
      item_tag.write.addr = {cursor_group, 1'b0} - 8'(!cursor_paired);
      item_tag.write.progress = cursor_slot == 2'd1 && !segment_wrap;
    end
  end

  assign item_gap = !is_pscch && unit_last && (slot_last || top_unit);

  // With more than two dmrs symbols, the first two groups of the first segment are visited in the two slots
  // of the first data symbol first and in the other slots afterwards, so that the first two pairs are written
  // as early as with two dmrs symbols. The first group of a segment interleaves two slots, because the second
  // slot's gold state comes a cycle after the first one's and its pair would otherwise wait for it.
  assign visit_first = (cursor_low && !cursor_paired) || (cursor_high && cursor_paired) ? 2'd2 : 2'd0;

  always_comb begin
    next_slot = cursor_slot;
    next_position = !cursor_position;
    if (is_pscch || !cursor_paired) begin
      if (unit_last) begin
        next_slot = slot_last ? visit_first : cursor_slot + 2'd1;
        next_position = 1'b0;
      end
    end else if (!cursor_position) begin
      if (cursor_slot[0]) begin
        next_slot = cursor_slot - 2'd1;
        next_position = 1'b1;
      end else if (!slot_last) begin
        next_slot = cursor_slot + 2'd1;
        next_position = 1'b0;
      end
    end else if (!cursor_slot[0] && !slot_last) begin
      next_slot = cursor_slot + 2'd1;
      next_position = 1'b1;
    end else begin
      next_slot = slot_last ? visit_first : cursor_slot + 2'd1;
      next_position = 1'b0;
    end
  end

  // first pssch read from one-cycle setup values
  assign first_read_addr = {first_slot_base[covers_pscch], 4'd0} + 11'(start_rb) * 11'd6;
  assign first_read = state == STATE_PREPARE && !is_pscch && first_read_go;

  // The dmrs power squarer takes one value a cycle and buffers four reads, so a read pair of the first dmrs
  // symbol waits while more than two of its reads are requested and not yet squared. Each visit of a group
  // and each top unit ends with an idle read cycle, which leaves the loader a free cycle at the estimate
  // store and gives the top pair room for its third write.
  assign load_request = first_read
                        || (state == STATE_RUN && segment_ready && !cursor_done
                            && (!read_req || (read_grant && !request_gap))
                            && !(rsrp_item && !cursor_position && power_reads > 3'd2));
  assign next_segment = state == STATE_RUN && cursor_done && read_req && read_grant;

  always_ff @(posedge clk) begin
    if (rst || job_abort) begin
      state <= STATE_IDLE;
      est_drop <= 1'b0;
      read_req <= 1'b0;
      jump_valid <= 1'b0;
      segment_ready <= 1'b0;
      cursor_done <= 1'b0;
      power_reads <= 3'd0;
      cursor_low <= 1'b0;
      cursor_high <= 1'b0;
    end else begin
      est_drop <= 1'b0;

      power_reads <= power_reads + 3'(load_request && item_tag.rsrp) - 3'(power_pop);

      if (jump_valid) begin
        segment_ready <= 1'b1;
        if (3'(jump_slot) == slot_count - 3'd1) begin
          jump_valid <= 1'b0;
        end
        jump_slot <= jump_slot + 2'd1;
      end

      if (load_request) begin
        read_req <= 1'b1;
        read_parity <= is_pscch;
        if (first_read) begin
          read_addr <= first_read_addr;
        end else begin
          read_addr <= slot_base[cursor_slot] + {3'd0, cursor_group, 1'b0}
                       + (is_pscch ? {9'd0, cursor_position, 1'b0} : {10'd0, cursor_position});
        end
        request_tag <= item_tag;
        request_gap <= item_gap;
        cursor_slot <= next_slot;
        cursor_position <= next_position;
        if (group_last) begin
          cursor_group <= cursor_low && !cursor_paired ? cursor_group - 7'd1 : cursor_group + 7'd1;
          cursor_word <= cursor_word + 8'd1;
          cursor_paired <= cursor_low && !cursor_paired;
          if (cursor_low && !cursor_paired) begin
            cursor_low <= 1'b0;
            cursor_high <= 1'b1;
          end else if (cursor_high && !cursor_paired) begin
            cursor_high <= 1'b0;
          end
        end
        if (segment_end) begin
          cursor_done <= 1'b1;
        end
      end else if (read_grant) begin
        read_req <= 1'b0;
      end

      case (state)
        STATE_PREPARE: begin
          jump_valid <= 1'b1;
          jump_slot <= 2'd0;
          segment_ready <= first_read;
          cursor_group <= is_pscch ? 7'd0 : 7'(start_rb * 2'd3);
          candidate <= 5'd0;
          candidate_rb <= 5'd0;
          segment_wrap <= 1'b0;
          cursor_low <= !is_pscch && slot_count > 3'd2;
          if (is_pscch) begin
            segment_last <= 7'(core_config.pscch_rbs * 2'd3) - 7'd1;
            segment_offset <= 6'd0;
            segment_final <= core_config.num_subch == 5'd1;
          end else begin
            segment_last <= alloc_top_group;
            segment_offset <= 6'({start_rb, 1'b0});
            segment_final <= start_rb == alloc_rb_first;
          end
          state <= first_read ? STATE_RUN : STATE_CHECK;
        end
        STATE_CHECK: begin
          if (check_drop) begin
            state <= STATE_IDLE;
            est_drop <= 1'b1;
            jump_valid <= 1'b0;
          end else if (check_go && empty_job) begin
            state <= STATE_IDLE;
          end else if (check_go) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          // a dmrs symbol that starts again while it is read drops the job, because its old words are gone
          if (!check_go) begin
            state <= STATE_IDLE;
            est_drop <= 1'b1;
            jump_valid <= 1'b0;
          end else if (next_segment) begin
            if (segment_final) begin
              state <= STATE_DRAIN;
            end
            jump_valid <= !segment_final;
            jump_slot <= 2'd0;
            segment_ready <= 1'b0;
            cursor_done <= 1'b0;
            cursor_slot <= 2'd0;
            cursor_position <= 1'b0;
            cursor_paired <= 1'b1;
            if (is_pscch) begin
              candidate <= candidate + 5'd1;
              candidate_rb <= candidate_next;
              cursor_group <= 7'(candidate_next * 2'd3);
              segment_last <= 7'(candidate_next * 2'd3) + pscch_group_count - 7'd1;
              segment_offset <= 6'(candidate_next);
              segment_final <= candidate + 5'd2 == core_config.num_subch;
            end else begin
              cursor_group <= first_group;
              segment_last <= start_group;
              segment_offset <= first_offset;
              segment_wrap <= 1'b1;
              segment_final <= 1'b1;
            end
          end
        end
        STATE_DRAIN: begin
          if (est_done) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
        end
      endcase

      if (job_start) begin
        state <= STATE_PREPARE;
        read_req <= 1'b0;
        jump_valid <= 1'b0;
        segment_ready <= 1'b0;
        power_reads <= 3'd0;
        cursor_low <= 1'b0;
        cursor_high <= 1'b0;
        cursor_done <= 1'b0;
        cursor_slot <= 2'd0;
        cursor_position <= 1'b0;
        cursor_paired <= 1'b1;
        cursor_word <= 8'd0;
      end
    end
  end

  // symbol of the coming jump, for the gold product a cycle ahead
  always_comb begin
    if (state == STATE_PREPARE) begin
      next_symbol = is_pscch ? 4'd1 : first_symbol[covers_pscch];
    end else if (jump_valid && 3'(jump_slot) != slot_count - 3'd1) begin
      next_symbol = slot_symbol[jump_slot + 2'd1];
    end else begin
      next_symbol = slot_symbol[0];
    end
  end

  // gold sequence
  logic pending_valid;
  tag_t pending_tag;
  logic y_valid;
  tag_t y_tag;
  logic [3:0] sequence_bits;

  // the bits are registered from the item one stage ahead, so they reach the y stage from a flip-flop
  slrx_gold u_gold (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .slot(job.slot),
    .n_id(job.n_id),
    .jump_valid(jump_valid),
    .jump_index(jump_slot),
    .next_symbol(next_symbol),
    .jump_offset(segment_offset),
    .step_valid(y_valid && y_tag.unit_end),
    .step_index(y_tag.write.slot),
    .step_group(y_tag.group_step),
    .step_save(y_tag.group_save),
    .step_return(y_tag.group_return),
    .step_half(is_pscch),
    .read_index(pending_tag.write.slot),
    .sequence_bits(sequence_bits)
  );

  // read data pipeline
  logic z_valid;
  write_tag_t z_tag;
  logic e_valid;
  write_tag_t e_tag;
  logic sample_clk;
  logic z_clk;
  logic e_clk;
  logic [31:0] y_antenna0;
  logic [31:0] y_antenna1;
  logic [67:0] y_sums;
  logic [1:0][67:0] first_sums;
  logic [1:0] value_bits;
  logic [67:0] value_terms;
  logic [67:0] z_first;
  logic [67:0] z_value;
  logic [23:0] z_offsets;
  logic [127:0] e_value;
  logic [127:0] e_next;
  logic flush;

  assign flush = rst || job_abort || job_start;

  always_ff @(posedge clk) begin
    if (flush) begin
      pending_valid <= 1'b0;
      y_valid <= 1'b0;
      z_valid <= 1'b0;
      e_valid <= 1'b0;
    end else begin
      pending_valid <= read_req && read_grant;
      y_valid <= pending_valid && read_valid;
      z_valid <= y_valid && y_tag.pair_end;
      e_valid <= z_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_tag <= request_tag;
    y_tag <= pending_tag;
    z_tag <= y_tag.write;
    e_tag <= z_tag;
  end

  slrx_clock_gate u_sample_gate (
    .clk(clk),
    .enable(read_valid),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    y_antenna0 <= read_data0;
    y_antenna1 <= read_data1;
  end

  assign y_sums = sum_difference({y_antenna1, y_antenna0});

  // first word of a pair, per slot parity
  for (genvar i = 0; i < 2; i++) begin : g_first
    logic first_clk;

    slrx_clock_gate u_gate (
      .clk(clk),
      .enable(y_valid && !y_tag.pair_end && y_tag.write.slot[0] == 1'(i)),
      .rst(rst),
      .scan_en(scan_en),
      .gated_clk(first_clk)
    );

    logic [67:0] sums;

    always_ff @(posedge first_clk) begin
      sums <= y_sums;
    end

    assign first_sums[i] = sums;
  end

  // descrambling, both words of a pair at once
  slrx_clock_gate u_z_gate (
    .clk(clk),
    .enable(y_valid && y_tag.pair_end),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(z_clk)
  );

  assign value_bits = y_tag.position ? sequence_bits[3:2] : sequence_bits[1:0];
  assign value_terms = descramble(y_sums, value_bits);

  // the pscch word goes to both halves, which keeps the job kind off the despreading adder
  always_ff @(posedge z_clk) begin
    if (is_pscch) begin
      z_first <= value_terms;
      z_offsets <= despread_offsets(value_bits, value_bits);
    end else begin
      z_first <= descramble(first_sums[y_tag.write.slot[0]], sequence_bits[1:0]);
      z_offsets <= despread_offsets(sequence_bits[1:0], value_bits);
    end
    z_value <= value_terms;
  end

  // despreading and least squares, the pscch as R(z + z, 2)
  always_comb begin
    logic signed [18:0] first;
    logic signed [18:0] second;
    logic [16:0] sum;
    logic [16:0] difference;
    e_next = '0;
    for (int a = 0; a < 2; a++) begin
      for (int part = 0; part < 2; part++) begin
        first = 19'($signed(z_first[34 * a + 17 * part +: 17]));
        second = 19'($signed(z_value[34 * a + 17 * part +: 17]));
        sum = 17'((first + second + 19'(z_offsets[12 * a + 6 * part +: 3])) >> 2);
        difference = 17'((first + ~second + 19'(z_offsets[12 * a + 6 * part + 3 +: 3])) >> 2);
        e_next[64 * a + 16 * part +: 16] = clamp(sum);
        if (layer_two) begin
          e_next[64 * a + 32 + 16 * part +: 16] = clamp(difference);
        end
      end
    end
  end

  slrx_clock_gate u_e_gate (
    .clk(clk),
    .enable(z_valid),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(e_clk)
  );

  always_ff @(posedge e_clk) begin
    e_value <= e_next;
  end

  // estimate of the group below, per slot, for the interpolated pair
  logic [3:0][127:0] lower_value;
  logic [127:0] lower_pick;

  for (genvar q = 0; q < 4; q++) begin : g_lower
    logic lower_clk;

    slrx_clock_gate u_gate (
      .clk(clk),
      .enable(e_valid && e_tag.slot == 2'(q)),
      .rst(rst),
      .scan_en(scan_en),
      .gated_clk(lower_clk)
    );

    logic [127:0] value;

    always_ff @(posedge lower_clk) begin
      value <= e_value;
    end

    assign lower_value[q] = value;
  end

  // picked alongside despreading, which keeps the select off the midpoint adder. An estimate of the same
  // slot that is still in e_value is taken from there.
  always_ff @(posedge e_clk) begin
    if (e_valid && e_tag.slot == z_tag.slot) begin
      lower_pick <= e_value;
    end else begin
      lower_pick <= lower_value[z_tag.slot];
    end
  end

  logic [127:0] word_next;

  always_comb begin
    logic [127:0] middle;
    for (int lane = 0; lane < 4; lane++) begin
      middle[32 * lane +: 32] = midpoint(lower_pick[32 * lane +: 32], e_value[32 * lane +: 32]);
    end
    if (!is_pscch) begin
      word_next = middle;
    end else if (e_tag.odd) begin
      word_next = {middle[64 +: 32], middle[0 +: 32], lower_pick[64 +: 32], lower_pick[0 +: 32]};
    end else begin
      word_next = {e_value[64 +: 32], e_value[0 +: 32], e_value[64 +: 32], e_value[0 +: 32]};
    end
  end

  // store writes
  // a pssch pair without an odd neighbour is written as it leaves despreading. Otherwise the odd pair goes
  // first and the even pair and the top copy follow, which keeps estimate_progress from counting a pair
  // before it is written.
  logic word_clk;
  logic early_write;
  logic late_write;
  logic even_pending;
  logic repeat_pending;
  logic write_repeat;
  logic write_progress;
  logic write_final;
  logic [7:0] progress_next;

  // the two write kinds are registered beside e_valid from the z stage, so that the word gate's enable comes
  // from registers alone; is_pscch takes a new value only at job_start, which flushes the pipeline, and in
  // the one PREPARE cycle that follows, in which z_valid is still low, so it is the same in both stages
  // whenever z_valid is high
  always_ff @(posedge clk) begin
    if (flush) begin
      early_write <= 1'b0;
      late_write <= 1'b0;
    end else begin
      early_write <= z_valid && !is_pscch && z_tag.even && !z_tag.odd;
      late_write <= z_valid && (z_tag.odd || (is_pscch && z_tag.even));
    end
  end

  slrx_clock_gate u_word_gate (
    .clk(clk),
    .enable(early_write || late_write || even_pending),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (late_write) begin
      store_data <= word_next;
    end else begin
      store_data <= e_value;
    end
    if (early_write || late_write) begin
      store_sel <= slot_sel[e_tag.slot];
      write_repeat <= e_tag.repeat_write;
      write_progress <= e_tag.progress;
      write_final <= e_tag.final_write;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      store_write <= 1'b0;
      even_pending <= 1'b0;
      repeat_pending <= 1'b0;
    end else begin
      store_write <= early_write || late_write || even_pending || repeat_pending;
      even_pending <= late_write && !is_pscch && e_tag.even;
      repeat_pending <= (early_write && e_tag.repeat_write) || (even_pending && write_repeat);
    end
    if (early_write || late_write) begin
      store_addr <= e_tag.addr;
    end else if (even_pending || repeat_pending) begin
      store_addr <= store_addr + 8'd1;
    end
  end

  always_comb begin
    if (is_pscch) begin
      progress_next = {store_addr[6:0] - 7'(PSCCH_STORE_BASE), 1'b0} + 8'd2;
    end else begin
      progress_next = store_addr - start_pair + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      est_done <= 1'b0;
      estimate_progress <= 8'd0;
    end else begin
      est_done <= (store_write && write_final && !even_pending && !repeat_pending)
                  || (state == STATE_CHECK && check_go && !check_drop && empty_job);
      if (store_write && write_progress) begin
        estimate_progress <= progress_next;
      end
    end
  end

  // dmrs power of the first dmrs symbol
  logic power_busy;

  slrx_dmrs_power u_power (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(job_start),
    .cancel(job_abort && state != STATE_IDLE),
    .sample_valid(y_valid && y_tag.rsrp),
    .sample0(y_antenna0),
    .sample1(y_antenna1),
    .finish(est_done && !is_pscch && core_config.rsrp_enable),
    .source(job.source),
    .busy(power_busy),
    .pop(power_pop),
    .rsrp_valid(rsrp_valid),
    .rsrp_record(rsrp_record),
    .rsrp_ready(rsrp_ready)
  );

  assign est_busy = state != STATE_IDLE || power_busy;

endmodule
