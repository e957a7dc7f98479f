package slrx_pkg;

  // slot geometry
  localparam int NUM_SYMBOLS = 14;
  localparam int NUM_SUBCARRIERS = 288;
  localparam int NUM_PAIRS = 144;
  localparam int NUM_RBS = 24;
  localparam int PAIRS_PER_RB = 6;
  localparam int PSCCH_STORE_BASE = 144;

  // job kinds and record kinds
  localparam logic JOB_PSSCH = 1'b0;
  localparam logic JOB_PSCCH = 1'b1;
  localparam logic [3:0] RECORD_RSRP = 4'd1;
  localparam logic [3:0] RECORD_RSSI = 4'd2;
  localparam logic [3:0] RECORD_PSFCH = 4'd3;

  // symbol check results
  localparam logic [1:0] SYMBOL_GO = 2'd0;
  localparam logic [1:0] SYMBOL_WAIT = 2'd1;
  localparam logic [1:0] SYMBOL_DROP = 2'd2;

  // core copy of the configuration bank
  typedef struct packed {
    logic [4:0] subch_size;
    logic [4:0] num_subch;
    logic [4:0] pscch_rbs;
    logic pscch_symbols;
    logic pscch_enable;
    logic [15:0] pscch_id;
    logic [14:0] nv_mant;
    logic [3:0] nv_shift;
    logic [3:0] llr_shift;
    logic [1:0] psfch_period;
    logic [15:0] psfch_threshold;
    logic [23:0] psfch_rb;
    logic rssi_enable;
    logic rsrp_enable;
  } config_t;

  // job descriptor, from a decode result or the PSCCH schedule
  typedef struct packed {
    logic kind;
    logic [5:0] slot;
    logic [4:0] start_subch;
    logic [4:0] num_subch;
    logic layers;
    logic [1:0] modulation;
    logic [1:0] dmrs_code;
    logic [15:0] n_id;
    logic [7:0] source;
    logic [3:0] tag;
    logic psfch_slot;
  } job_t;

  // grid state of one symbol position
  typedef struct packed {
    logic [5:0] slot;
    logic complete;
    logic valid;
  } symbol_state_t;

  function automatic logic [1:0] symbol_check(symbol_state_t state, logic [5:0] job_slot);
    logic [5:0] previous_slot;
    previous_slot = job_slot - 6'd1;
    if (!state.valid) begin
      return SYMBOL_DROP;
    end
    if (state.slot == job_slot) begin
      return state.complete ? SYMBOL_GO : SYMBOL_WAIT;
    end
    if (state.slot == previous_slot) begin
      return SYMBOL_WAIT;
    end
    return SYMBOL_DROP;
  endfunction

  function automatic logic slot_has_psfch(logic [1:0] period, logic [5:0] slot);
    case (period)
      2'd1: return 1'b1;
      2'd2: return slot[0] == 1'b0;
      2'd3: return slot[1:0] == 2'b00;
      default: return 1'b0;
    endcase
  endfunction

  // dmrs symbol number of dmrs index 0 to 3
  function automatic logic [3:0] dmrs_symbol(logic psfch_slot, logic [1:0] dmrs_code, logic [1:0] index);
    logic [15:0] row;
    case ({psfch_slot, dmrs_code})
      3'b000: row = {4'd0, 4'd0, 4'd10, 4'd4};
      3'b001: row = {4'd0, 4'd10, 4'd7, 4'd4};
      3'b010: row = {4'd10, 4'd8, 4'd6, 4'd4};
      3'b100: row = {4'd0, 4'd0, 4'd8, 4'd4};
      3'b101: row = {4'd0, 4'd8, 4'd6, 4'd4};
      3'b110: row = {4'd8, 4'd7, 4'd5, 4'd4};
      default: row = 16'd0;
    endcase
    return row[index*4 +: 4];
  endfunction

  function automatic logic [2:0] dmrs_count(logic [1:0] dmrs_code);
    return {1'b0, dmrs_code} + 3'd2;
  endfunction

  function automatic logic [3:0] last_data_symbol(logic psfch_slot);
    return psfch_slot ? 4'd9 : 4'd12;
  endfunction

  // bit s set when symbol s carries pssch data
  function automatic logic [13:0] data_symbol_mask(logic psfch_slot, logic [1:0] dmrs_code);
    logic [13:0] mask;
    mask = 14'd0;
    for (int s = 1; s <= 12; s++) begin
      if (s <= last_data_symbol(psfch_slot)) begin
        mask[s] = 1'b1;
      end
    end
    for (int d = 0; d < 4; d++) begin
      if (d < dmrs_count(dmrs_code)) begin
        mask[dmrs_symbol(psfch_slot, dmrs_code, d[1:0])] = 1'b0;
      end
    end
    return mask;
  endfunction

  // time interpolation: dmrs indices a and b and the q3.12 weights of data symbol l
  typedef struct packed {
    logic [1:0] index_a;
    logic [1:0] index_b;
    logic signed [15:0] weight_a;
    logic signed [15:0] weight_b;
  } interp_t;

  function automatic interp_t interp_entry(logic psfch_slot, logic [1:0] dmrs_code, logic [3:0] symbol);
    interp_t entry;
    logic [3:0] first;
    logic [3:0] second;
    logic [2:0] count;
    int lower;
    int span;
    int offset;
    int weight_b;
    count = dmrs_count(dmrs_code);
    lower = 0;
    if (symbol > dmrs_symbol(psfch_slot, dmrs_code, 2'(count - 3'd1))) begin
      lower = int'(count) - 2;
    end else begin
      for (int d = 0; d < 3; d++) begin
        if (d + 1 < count && symbol > dmrs_symbol(psfch_slot, dmrs_code, d[1:0])) begin
          lower = d;
        end
      end
    end
    first = dmrs_symbol(psfch_slot, dmrs_code, lower[1:0]);
    second = dmrs_symbol(psfch_slot, dmrs_code, 2'(lower + 1));
    span = int'(second) - int'(first);
    offset = int'(symbol) - int'(first);
    weight_b = (2 * 4096 * offset + span) / (2 * span);
    if ((2 * 4096 * offset + span) % (2 * span) != 0 && (2 * 4096 * offset + span) < 0) begin
      weight_b = weight_b - 1;
    end
    entry.index_a = lower[1:0];
    entry.index_b = 2'(lower + 1);
    entry.weight_a = 16'(4096 - weight_b);
    entry.weight_b = 16'(weight_b);
    return entry;
  endfunction

  // constellation unit in q3.12, including the sqrt(2) of the estimates
  function automatic logic [12:0] constellation_unit(logic [1:0] modulation);
    case (modulation)
      2'd0: return 13'd4096;
      2'd1: return 13'd1832;
      2'd2: return 13'd894;
      default: return 13'd444;
    endcase
  endfunction


  // allocation geometry in pairs
  function automatic logic [7:0] alloc_first_pair(job_t job, config_t core_config);
    return 8'(job.start_subch * core_config.subch_size * PAIRS_PER_RB);
  endfunction

  function automatic logic [7:0] alloc_num_pairs(job_t job, config_t core_config);
    return 8'(job.num_subch * core_config.subch_size * PAIRS_PER_RB);
  endfunction

  function automatic logic [7:0] pscch_num_pairs(config_t core_config);
    return 8'(core_config.pscch_rbs * PAIRS_PER_RB);
  endfunction

  function automatic logic [3:0] pscch_last_symbol(config_t core_config);
    return core_config.pscch_symbols ? 4'd3 : 4'd2;
  endfunction

  // a pssch pair of symbol l is data unless it lies in the pscch
  function automatic logic pssch_pair_is_data(job_t job, config_t core_config, logic [3:0] symbol, logic [7:0] pair);
    logic [7:0] first;
    first = alloc_first_pair(job, core_config);
    if (symbol <= pscch_last_symbol(core_config) && pair < first + pscch_num_pairs(core_config)) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // first data symbol that carries pssch data, and its first data pair
  function automatic logic [3:0] first_data_symbol(job_t job, config_t core_config);
    logic [13:0] mask;
    logic [3:0] found;
    mask = data_symbol_mask(job.psfch_slot, job.dmrs_code);
    found = 4'd0;
    for (int s = 12; s >= 1; s--) begin
      if (mask[s]) begin
        if (s > pscch_last_symbol(core_config) || alloc_num_pairs(job, core_config) > pscch_num_pairs(core_config)) begin
          found = 4'(s);
        end
      end
    end
    return found;
  endfunction

  function automatic logic [7:0] first_data_pair(job_t job, config_t core_config);
    if (first_data_symbol(job, core_config) <= pscch_last_symbol(core_config)) begin
      return alloc_first_pair(job, core_config) + pscch_num_pairs(core_config);
    end
    return alloc_first_pair(job, core_config);
  endfunction

endpackage
