module slrx_eq_sequencer
  import slrx_pkg::*;
  import slrx_eq_pkg::*;
  import slrx_eq_program_pkg::*;
#(
  parameter int NUM_CMAC = 2,
  localparam int NUM_READ = 2 * NUM_CMAC + 3,
  localparam int SAMPLE_BUFFERS = program_sample_buffers(NUM_CMAC),
  localparam int BUFFER_WIDTH = SAMPLE_BUFFERS > 1 ? $clog2(SAMPLE_BUFFERS) : 1
) (
  input logic clk,
  input logic rst,

  input logic [14:0] nv_mant,
  input logic [3:0] nv_shift,

  input logic run,
  input logic pair_ready,
  input pair_info_t pair_info,
  input logic [BUFFER_WIDTH-1:0] pair_buffer,
  input logic group_space,
  output logic pair_start,
  output logic busy,

  output logic [NUM_READ-1:0] read_enable,
  output logic [NUM_READ-1:0][4:0] read_address,

  output logic [NUM_CMAC-1:0] cmac_valid,
  output logic [NUM_CMAC-1:0][2:0] cmac_mode,
  output logic [NUM_CMAC-1:0] cmac_negate,
  output logic [NUM_CMAC-1:0] cmac_start,
  output logic [NUM_CMAC-1:0] cmac_last,
  output logic [NUM_CMAC-1:0] cmac_use_immediate,
  output logic [NUM_CMAC-1:0][15:0] cmac_immediate,
  output logic [NUM_CMAC-1:0][4:0] cmac_dest,
  output logic [NUM_CMAC-1:0][2:0] cmac_slot,
  output logic [NUM_CMAC-1:0] cmac_e_update,
  output logic [NUM_CMAC-1:0] cmac_normalize,
  output logic [NUM_CMAC-1:0] cmac_single_constant,
  output logic [NUM_CMAC-1:0][6:0] cmac_shift,

  input logic [NUM_CMAC-1:0] cmac_result_valid,
  input logic [NUM_CMAC-1:0][31:0] cmac_result_data,
  input logic [NUM_CMAC-1:0][2:0] cmac_result_slot,
  input logic [NUM_CMAC-1:0] cmac_result_e_update,
  input logic [NUM_CMAC-1:0] cmac_result_normalize,
  input logic [NUM_CMAC-1:0][4:0] cmac_result_sd,

  output logic recip_valid,
  output logic [4:0] recip_dest,
  output logic [1:0] recip_kind,
  output logic [2:0] recip_slot,

  input logic recip_result_valid,
  input logic [3:0] recip_result_shift,
  input logic recip_result_nonpositive,
  input logic [1:0] recip_result_kind,
  input logic [2:0] recip_result_slot,

  output logic estimate_valid,
  output logic [2:0] estimate_entry,
  output logic [4:0] estimate_dest,
  output logic estimate_release,
  output logic second_estimate_valid,
  output logic [2:0] second_estimate_entry,
  output logic [4:0] second_estimate_dest,

  output logic sample_valid,
  output logic [1:0] sample_entry,
  output logic [4:0] sample_dest,
  output logic [BUFFER_WIDTH-1:0] sample_buffer,
  output logic sample_release,

  output logic demap_valid,
  output logic demap_zero,
  output logic demap_first,
  output logic demap_last,
  output logic [1:0] demap_modulation,
  output logic [3:0] demap_tag,
  output logic demap_kind,

  output logic event_zero_det
);

  localparam int II = program_ii(NUM_CMAC);
  localparam int SLOTS = program_slots(NUM_CMAC);
  localparam int ROWS = program_rows(NUM_CMAC);
  localparam int LENGTH = program_length(NUM_CMAC);
  localparam int SOLO_LENGTH = program_solo_length(NUM_CMAC);
  localparam int SOLO_DELAY = program_solo_delay(NUM_CMAC);
  localparam int DUO_LENGTH = program_duo_length(NUM_CMAC);
  localparam int DUO_DELAY = program_duo_delay(NUM_CMAC);
  localparam int DUO_JOIN = program_duo_join(NUM_CMAC);
  localparam int SOLO = SLOTS;
  localparam int DUO = SLOTS + 1;
  localparam int CONTEXTS = DUO_LENGTH > 0 ? SLOTS + 2 : SOLO_LENGTH > 0 ? SLOTS + 1 : SLOTS;
  localparam int SLOT_WIDTH = CONTEXTS > 4 ? 3 : CONTEXTS > 2 ? 2 : 1;

  logic [6:0] row;
  logic [SLOTS-1:0] slot_active;
  logic [SLOTS-1:0] live;
  logic [SLOTS-1:0] boundary;
  logic [SLOTS-1:0] slot_end;
  logic start_ready;
  logic start_now;
  logic [6:0] solo_row;
  logic solo_active;
  logic solo_open;
  logic solo_start;
  logic solo_live;
  logic duo_mode;
  logic duo_select;
  logic duo_join;
  logic duo_active;
  logic [CONTEXTS-1:0] starting;

  cmac_op_t rom_cmac [NUM_CMAC];
  recip_op_t rom_recip;
  estimate_op_t rom_estimate;
  sample_op_t rom_sample;
  demap_op_t rom_demap;
  cmac_op_t solo_cmac [NUM_CMAC];
  recip_op_t solo_recip;
  estimate_op_t solo_estimate;
  sample_op_t solo_sample;
  demap_op_t solo_demap;
  estimate_op_t solo_second_estimate;
  cmac_op_t next_cmac [NUM_CMAC];
  recip_op_t next_recip;
  logic next_estimate_valid;
  logic [2:0] next_estimate_entry;
  logic [4:0] next_estimate_dest;
  logic next_estimate_last;
  logic next_second_valid;
  logic [2:0] next_second_entry;
  logic [4:0] next_second_dest;
  logic next_second_last;
  sample_op_t next_sample;
  demap_op_t next_demap;

  typedef struct packed {
    logic [2:0] slot;
    logic [2:0] shift_source;
    logic signed [6:0] shift_fixed;
  } shift_op_t;

  cmac_op_t issue_cmac [NUM_CMAC];
  shift_op_t operand_cmac [NUM_CMAC];
  sample_op_t issue_sample;
  logic issue_demap_valid;
  logic [SLOT_WIDTH-1:0] issue_demap_slot;
  logic [1:0] issue_demap_index;
  logic issue_estimate_valid;
  logic [2:0] issue_estimate_entry;
  logic [4:0] issue_estimate_dest;
  logic issue_estimate_last;
  logic issue_second_valid;
  logic [2:0] issue_second_entry;
  logic [4:0] issue_second_dest;
  logic issue_second_last;
  logic issue_recip_valid;
  logic [2:0] issue_recip_slot;
  logic [1:0] issue_recip_kind;
  logic [4:0] issue_recip_dest;

  pair_info_t context_info [CONTEXTS];
  logic [BUFFER_WIDTH-1:0] context_buffer [CONTEXTS];
  logic [2:0] context_e [CONTEXTS];
  logic [3:0] context_nd [CONTEXTS];
  logic [4:0] context_sd [CONTEXTS];
  logic [3:0] context_nt0 [CONTEXTS];
  logic [3:0] context_nt1 [CONTEXTS];
  logic context_zero [CONTEXTS];
  logic signed [6:0] gram_shift [CONTEXTS];
  logic signed [6:0] adjugate_shift [CONTEXTS];
  logic signed [6:0] equalize_shift [CONTEXTS];
  logic signed [6:0] weight_shift [CONTEXTS];
  logic signed [6:0] sinr0_shift [CONTEXTS];
  logic signed [6:0] sinr1_shift [CONTEXTS];

  logic [2:0] e_candidate [CONTEXTS];
  logic [2:0] e_next [CONTEXTS];
  logic [4:0] sd_next [CONTEXTS];
  logic [3:0] nd_next [CONTEXTS];
  logic [3:0] nt0_next [CONTEXTS];
  logic [3:0] nt1_next [CONTEXTS];
  logic [3:0] demap_enables;

  slrx_eq_program #(
    .NUM_CMAC(NUM_CMAC)
  ) u_program (
    .row(row),
    .solo_row(solo_row),
    .duo(duo_select),
    .cmac_op(rom_cmac),
    .recip_op(rom_recip),
    .estimate_op(rom_estimate),
    .sample_op(rom_sample),
    .demap_op(rom_demap),
    .solo_cmac_op(solo_cmac),
    .solo_recip_op(solo_recip),
    .solo_estimate_op(solo_estimate),
    .solo_sample_op(solo_sample),
    .solo_demap_op(solo_demap),
    .solo_second_estimate_op(solo_second_estimate)
  );

  // pair exponent of one 16-bit part: largest k up to 7 with abs(v) 2^k <= 32768
  function automatic logic [2:0] part_exponent(logic signed [15:0] value);
    logic [15:0] magnitude;
    logic [2:0] exponent;
    magnitude = value[15] ? 16'(-value) : 16'(value);
    exponent = 3'd7;
    for (int k = 7; k >= 0; k--) begin
      if (magnitude > (16'd32768 >> k)) begin
        exponent = 3'(k - 1);
      end
    end
    return exponent;
  endfunction

  // A pair that finds nothing in flight runs the solo program, which reaches its first groups
  // sooner than the modulo program. Modulo pairs may join it SOLO_DELAY rows after its start.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      boundary[slot] = row == 7'(slot * II);
      slot_end[slot] = row == 7'((slot * II + LENGTH - 1) % ROWS);
    end
    start_ready = run && pair_ready && group_space;
    solo_start = SOLO_LENGTH > 0 && start_ready && !(|slot_active) && !solo_active;
    duo_select = solo_start ? DUO_LENGTH > 0 && !pair_info.two_layers : duo_mode;
    duo_join = DUO_LENGTH > 0 && solo_active && duo_mode && solo_row == 7'(DUO_JOIN) && start_ready;
    start_now = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (boundary[slot] && !slot_active[slot] && start_ready && !solo_start && solo_open) begin
        start_now = 1'b1;
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      live[slot] = slot_active[slot] || (start_now && boundary[slot]);
    end
    solo_live = solo_active || solo_start;
    for (int slot = 0; slot < SLOTS; slot++) begin
      starting[slot] = start_now && boundary[slot];
    end
    if (SOLO_LENGTH > 0) begin
      starting[SOLO] = solo_start;
    end
    if (DUO_LENGTH > 0) begin
      starting[DUO] = duo_join;
    end
  end

  assign pair_start = start_now || solo_start || duo_join;
  assign busy = |slot_active || solo_active || issue_demap_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      row <= '0;
      slot_active <= '0;
    end else begin
      // hold at a boundary while no pair is in flight
      if (|live || !(|boundary)) begin
        row <= row == 7'(ROWS - 1) ? 7'd0 : row + 7'd1;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (start_now && boundary[slot]) begin
          slot_active[slot] <= 1'b1;
        end else if (slot_end[slot]) begin
          slot_active[slot] <= 1'b0;
        end
      end
    end
  end

  // solo row counter, at row 0 while idle, and whether modulo pairs may start beside it. A one-layer
  // pair runs the duo program instead, which the next pair joins at row DUO_JOIN when it is ready then.
  always_ff @(posedge clk) begin
    if (rst) begin
      solo_active <= 1'b0;
      solo_open <= 1'b1;
      solo_row <= '0;
      duo_mode <= 1'b0;
      duo_active <= 1'b0;
    end else if (solo_start) begin
      solo_active <= 1'b1;
      solo_open <= duo_select ? DUO_DELAY <= 1 : SOLO_DELAY <= 1;
      solo_row <= 7'd1;
      duo_mode <= duo_select;
    end else if (solo_active) begin
      if (duo_join) begin
        duo_active <= 1'b1;
      end
      if (solo_row == 7'(duo_mode ? DUO_DELAY - 1 : SOLO_DELAY - 1)) begin
        solo_open <= 1'b1;
      end
      if (solo_row == 7'(duo_mode ? DUO_LENGTH - 1 : SOLO_LENGTH - 1)) begin
        solo_active <= 1'b0;
        solo_open <= 1'b1;
        solo_row <= '0;
        duo_mode <= 1'b0;
        duo_active <= 1'b0;
      end else begin
        solo_row <= solo_row + 7'd1;
      end
    end
  end

  // operations of this row, from the modulo program or the solo program, which never meet
  always_comb begin
    logic [CONTEXTS-1:0] context_live;
    logic rom_valid;
    logic solo_valid;
    context_live = '0;
    context_live[SLOTS-1:0] = live;
    if (SOLO_LENGTH > 0) begin
      context_live[SOLO] = solo_live;
    end
    if (DUO_LENGTH > 0) begin
      context_live[DUO] = duo_active || duo_join;
    end
    for (int unit = 0; unit < NUM_CMAC; unit++) begin
      rom_valid = rom_cmac[unit].valid && context_live[rom_cmac[unit].slot[SLOT_WIDTH-1:0]];
      solo_valid = solo_cmac[unit].valid && context_live[solo_cmac[unit].slot[SLOT_WIDTH-1:0]];
      next_cmac[unit] = rom_valid ? rom_cmac[unit] : solo_cmac[unit];
      next_cmac[unit].valid = rom_valid || solo_valid;
    end
    rom_valid = rom_recip.valid && context_live[rom_recip.slot[SLOT_WIDTH-1:0]];
    solo_valid = solo_recip.valid && context_live[solo_recip.slot[SLOT_WIDTH-1:0]];
    next_recip = rom_valid ? rom_recip : solo_recip;
    next_recip.valid = rom_valid || solo_valid;
    rom_valid = rom_estimate.valid && context_live[rom_estimate.slot[SLOT_WIDTH-1:0]];
    solo_valid = solo_estimate.valid && context_live[solo_estimate.slot[SLOT_WIDTH-1:0]];
    next_estimate_valid = rom_valid || solo_valid;
    next_estimate_entry = rom_valid ? rom_estimate.entry : solo_estimate.entry;
    next_estimate_dest = rom_valid ? rom_estimate.dest : solo_estimate.dest;
    next_estimate_last = rom_valid ? rom_estimate.last : solo_estimate.last;
    next_second_valid = solo_second_estimate.valid && context_live[solo_second_estimate.slot[SLOT_WIDTH-1:0]];
    next_second_entry = solo_second_estimate.entry;
    next_second_dest = solo_second_estimate.dest;
    next_second_last = solo_second_estimate.last;
    rom_valid = rom_sample.valid && context_live[rom_sample.slot[SLOT_WIDTH-1:0]];
    solo_valid = solo_sample.valid && context_live[solo_sample.slot[SLOT_WIDTH-1:0]];
    next_sample = rom_valid ? rom_sample : solo_sample;
    next_sample.valid = rom_valid || solo_valid;
    rom_valid = rom_demap.valid && context_live[rom_demap.slot[SLOT_WIDTH-1:0]];
    solo_valid = solo_demap.valid && context_live[solo_demap.slot[SLOT_WIDTH-1:0]];
    next_demap = rom_valid ? rom_demap : solo_demap;
    next_demap.valid = rom_valid || solo_valid;
  end

  // register file read addresses, registered inside the register file
  always_comb begin
    read_enable = '0;
    read_address = '0;
    for (int unit = 0; unit < NUM_CMAC; unit++) begin
      read_enable[2 * unit] = next_cmac[unit].valid;
      read_address[2 * unit] = next_cmac[unit].read_a;
      read_enable[2 * unit + 1] = next_cmac[unit].valid && next_cmac[unit].immediate == IMMEDIATE_NONE;
      read_address[2 * unit + 1] = next_cmac[unit].read_b;
    end
    read_enable[2 * NUM_CMAC] = next_recip.valid;
    read_address[2 * NUM_CMAC] = next_recip.read;
    read_enable[2 * NUM_CMAC + 1] = next_demap.valid;
    read_address[2 * NUM_CMAC + 1] = next_demap.read_x;
    read_enable[2 * NUM_CMAC + 2] = next_demap.valid;
    read_address[2 * NUM_CMAC + 2] = next_demap.read_d;
  end

  // issue register
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int unit = 0; unit < NUM_CMAC; unit++) begin
        issue_cmac[unit] <= '0;
        operand_cmac[unit] <= '0;
      end
      issue_sample <= '0;
      issue_demap_valid <= 1'b0;
      issue_demap_slot <= '0;
      issue_demap_index <= '0;
      issue_estimate_valid <= 1'b0;
      issue_estimate_entry <= '0;
      issue_estimate_dest <= '0;
      issue_estimate_last <= 1'b0;
      issue_second_valid <= 1'b0;
      issue_second_entry <= '0;
      issue_second_dest <= '0;
      issue_second_last <= 1'b0;
      issue_recip_valid <= 1'b0;
      issue_recip_slot <= '0;
      issue_recip_kind <= '0;
      issue_recip_dest <= '0;
    end else begin
      for (int unit = 0; unit < NUM_CMAC; unit++) begin
        issue_cmac[unit] <= next_cmac[unit];
        operand_cmac[unit].slot <= issue_cmac[unit].slot;
        operand_cmac[unit].shift_source <= issue_cmac[unit].shift_source;
        operand_cmac[unit].shift_fixed <= issue_cmac[unit].shift_fixed;
      end
      issue_sample <= next_sample;
      issue_demap_valid <= next_demap.valid;
      issue_demap_slot <= next_demap.slot[SLOT_WIDTH-1:0];
      issue_demap_index <= {next_demap.subcarrier, next_demap.layer};
      issue_estimate_valid <= next_estimate_valid;
      issue_estimate_entry <= next_estimate_entry;
      issue_estimate_dest <= next_estimate_dest;
      issue_estimate_last <= next_estimate_last;
      issue_second_valid <= next_second_valid;
      issue_second_entry <= next_second_entry;
      issue_second_dest <= next_second_dest;
      issue_second_last <= next_second_last;
      issue_recip_valid <= next_recip.valid;
      issue_recip_slot <= next_recip.slot;
      issue_recip_kind <= next_recip.kind;
      issue_recip_dest <= next_recip.dest;
    end
  end

  // cmac controls
  always_comb begin
    for (int unit = 0; unit < NUM_CMAC; unit++) begin
      cmac_valid[unit] = issue_cmac[unit].valid;
      cmac_mode[unit] = issue_cmac[unit].mode;
      cmac_negate[unit] = issue_cmac[unit].negate;
      cmac_start[unit] = issue_cmac[unit].start;
      cmac_last[unit] = issue_cmac[unit].last;
      cmac_use_immediate[unit] = issue_cmac[unit].immediate != IMMEDIATE_NONE;
      cmac_dest[unit] = issue_cmac[unit].dest;
      cmac_slot[unit] = issue_cmac[unit].slot;
      cmac_e_update[unit] = issue_cmac[unit].e_update;
      cmac_normalize[unit] = issue_cmac[unit].normalize;
      cmac_single_constant[unit] = issue_cmac[unit].single_constant
                                   && !context_info[issue_cmac[unit].slot[SLOT_WIDTH-1:0]].two_layers;
      case (issue_cmac[unit].immediate)
        IMMEDIATE_WA: cmac_immediate[unit] = context_info[issue_cmac[unit].slot[SLOT_WIDTH-1:0]].weight_a;
        IMMEDIATE_WB: cmac_immediate[unit] = context_info[issue_cmac[unit].slot[SLOT_WIDTH-1:0]].weight_b;
        default: cmac_immediate[unit] = {1'b0, nv_mant};
      endcase
    end
  end

  // narrowing shift one cycle after issue, picked from the slot's own shift registers
  always_comb begin
    for (int unit = 0; unit < NUM_CMAC; unit++) begin
      logic [SLOT_WIDTH-1:0] slot;
      slot = operand_cmac[unit].slot[SLOT_WIDTH-1:0];
      case (operand_cmac[unit].shift_source)
        SHIFT_GRAM: cmac_shift[unit] = gram_shift[slot];
        SHIFT_ADJUGATE: cmac_shift[unit] = adjugate_shift[slot];
        SHIFT_EQUALIZE: cmac_shift[unit] = equalize_shift[slot];
        SHIFT_WEIGHT: cmac_shift[unit] = weight_shift[slot];
        SHIFT_SINR0: cmac_shift[unit] = sinr0_shift[slot];
        SHIFT_SINR1: cmac_shift[unit] = sinr1_shift[slot];
        default: cmac_shift[unit] = operand_cmac[unit].shift_fixed;
      endcase
    end
  end

  assign recip_valid = issue_recip_valid;
  assign recip_dest = issue_recip_dest;
  assign recip_kind = issue_recip_kind;
  assign recip_slot = issue_recip_slot;

  assign estimate_valid = issue_estimate_valid;
  assign estimate_entry = issue_estimate_entry;
  assign estimate_dest = issue_estimate_dest;
  assign estimate_release = (issue_estimate_valid && issue_estimate_last) || (issue_second_valid && issue_second_last);
  assign second_estimate_valid = issue_second_valid;
  assign second_estimate_entry = issue_second_entry;
  assign second_estimate_dest = issue_second_dest;

  assign sample_valid = issue_sample.valid;
  assign sample_entry = issue_sample.entry;
  assign sample_dest = issue_sample.dest;
  assign sample_buffer = context_buffer[issue_sample.slot[SLOT_WIDTH-1:0]];
  assign sample_release = issue_sample.valid && issue_sample.last;

  // demapper groups: subcarrier 2p layer 0, layer 1, then subcarrier 2p+1
  always_comb begin
    logic [3:0] below;
    logic [3:0] above;
    demap_enables[0] = context_info[issue_demap_slot[SLOT_WIDTH-1:0]].subcarrier0;
    demap_enables[1] = context_info[issue_demap_slot[SLOT_WIDTH-1:0]].subcarrier0 && context_info[issue_demap_slot[SLOT_WIDTH-1:0]].two_layers;
    demap_enables[2] = context_info[issue_demap_slot[SLOT_WIDTH-1:0]].subcarrier1;
    demap_enables[3] = context_info[issue_demap_slot[SLOT_WIDTH-1:0]].subcarrier1 && context_info[issue_demap_slot[SLOT_WIDTH-1:0]].two_layers;
    below = 4'((5'd1 << issue_demap_index) - 5'd1);
    above = ~below & ~(4'd1 << issue_demap_index);
    demap_valid = issue_demap_valid && demap_enables[issue_demap_index];
    demap_zero = context_zero[issue_demap_slot[SLOT_WIDTH-1:0]];
    demap_first = context_info[issue_demap_slot[SLOT_WIDTH-1:0]].packet_first && !(|(demap_enables & below));
    demap_last = context_info[issue_demap_slot[SLOT_WIDTH-1:0]].packet_last && !(|(demap_enables & above));
    demap_modulation = context_info[issue_demap_slot[SLOT_WIDTH-1:0]].modulation;
    demap_tag = context_info[issue_demap_slot[SLOT_WIDTH-1:0]].tag;
    demap_kind = context_info[issue_demap_slot[SLOT_WIDTH-1:0]].kind;
  end

  // pair context
  always_comb begin
    for (int slot = 0; slot < CONTEXTS; slot++) begin
      e_candidate[slot] = context_e[slot];
      for (int unit = 0; unit < NUM_CMAC; unit++) begin
        if (cmac_result_valid[unit] && cmac_result_e_update[unit] && cmac_result_slot[unit] == 3'(slot)) begin
          if (part_exponent(cmac_result_data[unit][15:0]) < e_candidate[slot]) begin
            e_candidate[slot] = part_exponent(cmac_result_data[unit][15:0]);
          end
          if (part_exponent(cmac_result_data[unit][31:16]) < e_candidate[slot]) begin
            e_candidate[slot] = part_exponent(cmac_result_data[unit][31:16]);
          end
        end
      end
    end
  end

  // next state of the pair terms, so that every shift register follows its terms in the same cycle
  always_comb begin
    for (int slot = 0; slot < CONTEXTS; slot++) begin
      e_next[slot] = starting[slot] ? 3'd7 : e_candidate[slot];
      sd_next[slot] = context_sd[slot];
      for (int unit = 0; unit < NUM_CMAC; unit++) begin
        if (cmac_result_valid[unit] && cmac_result_normalize[unit] && cmac_result_slot[unit] == 3'(slot)) begin
          sd_next[slot] = cmac_result_sd[unit];
        end
      end
      nd_next[slot] = context_nd[slot];
      nt0_next[slot] = context_nt0[slot];
      nt1_next[slot] = context_nt1[slot];
      if (recip_result_valid && recip_result_slot == 3'(slot)) begin
        case (recip_result_kind)
          RECIP_DET: nd_next[slot] = recip_result_shift;
          RECIP_P0: nt0_next[slot] = recip_result_shift;
          default: nt1_next[slot] = recip_result_shift;
        endcase
      end
    end
  end

  // every accumulator that reaches a shift above 32 is below 2^31, so 32 gives the same zero
  function automatic logic signed [6:0] shift_limit(logic signed [7:0] shift);
    return shift > 8'sd32 ? 7'sd32 : 7'(shift);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      event_zero_det <= 1'b0;
      for (int slot = 0; slot < CONTEXTS; slot++) begin
        context_info[slot] <= '0;
        context_buffer[slot] <= '0;
        context_e[slot] <= 3'd7;
        context_nd[slot] <= '0;
        context_sd[slot] <= '0;
        context_nt0[slot] <= '0;
        context_nt1[slot] <= '0;
        context_zero[slot] <= 1'b0;
        gram_shift[slot] <= '0;
        adjugate_shift[slot] <= '0;
        equalize_shift[slot] <= '0;
        weight_shift[slot] <= '0;
        sinr0_shift[slot] <= '0;
        sinr1_shift[slot] <= '0;
      end
    end else begin
      event_zero_det <= recip_result_valid && recip_result_kind == RECIP_DET && recip_result_nonpositive;
      for (int slot = 0; slot < CONTEXTS; slot++) begin
        if (starting[slot]) begin
          context_info[slot] <= pair_info;
          context_buffer[slot] <= pair_buffer;
          context_zero[slot] <= 1'b0;
        end
        if (recip_result_valid && recip_result_slot == 3'(slot) && recip_result_kind == RECIP_DET) begin
          context_zero[slot] <= recip_result_nonpositive;
        end
        context_e[slot] <= e_next[slot];
        context_sd[slot] <= sd_next[slot];
        context_nd[slot] <= nd_next[slot];
        context_nt0[slot] <= nt0_next[slot];
        context_nt1[slot] <= nt1_next[slot];

        gram_shift[slot] <= 7'sd17 - 7'(2 * e_next[slot]);
        adjugate_shift[slot] <= 7'sd15 - 7'(e_next[slot]);
        equalize_shift[slot] <= 7'sd14 - 7'(e_next[slot]);
        weight_shift[slot] <= shift_limit(8'sd5 + 8'(sd_next[slot]) - 8'(nd_next[slot]));
        // e is final well before det or P is written, so its register serves here
        sinr0_shift[slot] <= shift_limit(8'sd19 + 8'(2 * context_e[slot]) + 8'(nv_shift) - 8'(sd_next[slot])
                                         - 8'(nt0_next[slot]));
        sinr1_shift[slot] <= shift_limit(8'sd19 + 8'(2 * context_e[slot]) + 8'(nv_shift) - 8'(sd_next[slot])
                                         - 8'(nt1_next[slot]));
      end
    end
  end

endmodule
