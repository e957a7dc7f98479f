module slrx_ingest
  import slrx_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input config_t core_config,
  // verilator lint_on UNUSEDSIGNAL

  input logic [63:0] smp_tdata,
  input logic smp_tvalid,
  input logic smp_tlast,
  input logic [9:0] smp_tuser,
  output logic smp_tready,

  output logic grid_write_valid,
  output logic grid_write_parity,
  output logic [10:0] grid_write_addr,
  output logic [31:0] grid_write_data0,
  output logic [31:0] grid_write_data1,

  output symbol_state_t [13:0] symbol_state,
  output logic symbol_done,
  output logic [3:0] symbol_done_number,
  output logic [5:0] symbol_done_slot,
  output logic event_symbol_error,

  output logic rssi_valid,
  output logic [31:0] rssi_record,
  input logic rssi_ready
);

  localparam int SKID_DEPTH = 8;

  typedef struct packed {
    logic [63:0] data;
    logic [10:0] addr;
    logic parity;
    logic done;
    logic rssi_symbol;
    logic rssi_clear;
    logic [4:0] rb;
  } beat_t;

  // input register
  logic ready_reg;
  logic accept;
  logic input_clock;
  logic input_valid;
  logic [63:0] input_data;
  logic input_last;
  logic [9:0] input_user;

  // beat control
  logic expect_first;
  logic skip;
  logic skip_after_reset;
  logic [8:0] beat_count;
  logic [3:0] symbol_number;
  logic [5:0] symbol_slot;
  logic [10:0] next_addr;
  logic [3:0] next_subcarrier;
  logic [4:0] next_rb;

  logic first;
  logic [3:0] beat_symbol;
  logic [10:0] beat_addr;
  logic [3:0] beat_subcarrier;
  logic [4:0] beat_rb;
  logic beat_write;
  logic beat_done;
  logic beat_short;
  logic beat_long;
  logic beat_error;
  logic open_symbol;
  beat_t push_beat;

  logic [5:0] state_slot [NUM_SYMBOLS];
  logic [NUM_SYMBOLS-1:0] state_complete;
  logic [NUM_SYMBOLS-1:0] state_valid;

  // completion waiting for its last grid write
  logic pending_valid;
  logic [3:0] pending_number;
  logic [5:0] pending_slot;

  // skid buffer
  beat_t [SKID_DEPTH-1:0] skid;
  logic [2:0] skid_write_pointer;
  logic [2:0] skid_read_pointer;
  logic [3:0] skid_count;
  logic [3:0] skid_count_next;
  logic push;
  logic pop;
  beat_t head;

  // write stage
  logic write_clock;
  logic write_valid;
  beat_t write_beat;
  logic write_final;
  logic [4:0] write_subch;
  logic write_rssi_add;
  logic rssi_busy;

  // input register
  assign smp_tready = ready_reg && !rst;
  assign accept = smp_tvalid && smp_tready;

  slrx_clock_gate u_input_gate (
    .clk(clk),
    .enable(accept),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= smp_tdata;
    input_last <= smp_tlast;
    input_user <= smp_tuser;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // beat classification
  assign first = expect_first && !skip;
  assign beat_symbol = first ? input_user[3:0] : symbol_number;
  assign beat_addr = first ? {input_user[3:0], 7'd0} + {3'd0, input_user[3:0], 4'd0} : next_addr;
  assign beat_subcarrier = first ? 4'd0 : next_subcarrier;
  assign beat_rb = first ? 5'd0 : next_rb;
  assign open_symbol = first && input_user[3:0] < 4'd14;

  always_comb begin
    beat_write = 1'b0;
    beat_done = 1'b0;
    beat_short = 1'b0;
    beat_long = 1'b0;
    beat_error = 1'b0;
    if (input_valid && !skip) begin
      if (first && input_user[3:0] >= 4'd14) begin
        beat_error = 1'b1;
      end else begin
        beat_write = 1'b1;
        if (beat_count == 9'd287) begin
          beat_done = input_last;
          beat_long = !input_last;
        end else begin
          beat_short = input_last;
        end
        beat_error = beat_short || beat_long;
      end
    end
    if (input_valid && skip && skip_after_reset && input_last) begin
      beat_error = 1'b1;
    end
  end

  always_comb begin
    push_beat.data = input_data;
    push_beat.addr = beat_addr;
    push_beat.parity = beat_count[0];
    push_beat.done = beat_done;
    push_beat.rssi_symbol = beat_symbol >= 4'd1 && beat_symbol <= 4'd12;
    push_beat.rssi_clear = first && input_user[3:0] == 4'd1;
    push_beat.rb = beat_rb;
  end

  assign push = beat_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_first <= 1'b1;
      skip <= 1'b1;
      skip_after_reset <= 1'b1;
      beat_count <= 9'd0;
    end else if (input_valid) begin
      if (skip) begin
        if (input_last) begin
          skip <= 1'b0;
          skip_after_reset <= 1'b0;
          expect_first <= 1'b1;
          beat_count <= 9'd0;
        end
      end else begin
        expect_first <= input_last;
        beat_count <= input_last ? 9'd0 : beat_count + 9'd1;
        if (first && input_user[3:0] >= 4'd14 && !input_last) begin
          skip <= 1'b1;
        end
        if (beat_long) begin
          skip <= 1'b1;
        end
      end
    end
  end

  // position within the symbol
  always_ff @(posedge clk) begin
    if (input_valid && !skip) begin
      symbol_number <= beat_symbol;
      if (first) begin
        symbol_slot <= input_user[9:4];
      end
      next_addr <= beat_addr + {10'd0, beat_count[0]};
      if (beat_subcarrier == 4'd11) begin
        next_subcarrier <= 4'd0;
        next_rb <= beat_rb + 5'd1;
      end else begin
        next_subcarrier <= beat_subcarrier + 4'd1;
        next_rb <= beat_rb;
      end
    end
  end

  // symbol states; a new symbol shows before its first grid write, completion after its last
  always_ff @(posedge clk) begin
    if (rst) begin
      state_valid <= '0;
      state_complete <= '0;
      pending_valid <= 1'b0;
      symbol_done <= 1'b0;
      event_symbol_error <= 1'b0;
    end else begin
      symbol_done <= 1'b0;
      event_symbol_error <= beat_error;

      if (write_valid && write_beat.done && pending_valid) begin
        state_complete[pending_number] <= 1'b1;
        symbol_done <= 1'b1;
        symbol_done_number <= pending_number;
        symbol_done_slot <= pending_slot;
        pending_valid <= 1'b0;
      end

      if (input_valid && open_symbol) begin
        state_complete[input_user[3:0]] <= 1'b0;
        state_valid[input_user[3:0]] <= !input_last;
        if (pending_valid && pending_number == input_user[3:0]) begin
          pending_valid <= 1'b0;
        end
      end else if (beat_short || beat_long) begin
        state_valid[symbol_number] <= 1'b0;
      end

      if (beat_done) begin
        pending_valid <= 1'b1;
        pending_number <= symbol_number;
        pending_slot <= symbol_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int position = 0; position < NUM_SYMBOLS; position++) begin
        state_slot[position] <= 6'd0;
      end
    end else if (input_valid && open_symbol) begin
      state_slot[input_user[3:0]] <= input_user[9:4];
    end
  end

  for (genvar position = 0; position < NUM_SYMBOLS; position++) begin : g_state
    assign symbol_state[position] = {state_slot[position], state_complete[position], state_valid[position]};
  end

  // skid buffer
  assign head = skid[skid_read_pointer];
  assign pop = skid_count != 4'd0 && !((head.rssi_symbol || head.rssi_clear) && (write_final || rssi_busy));
  assign skid_count_next = skid_count + {3'd0, push} - {3'd0, pop};

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic entry_clock;

    slrx_clock_gate u_gate (
      .clk(clk),
      .enable(push && skid_write_pointer == 3'(entry)),
      .rst(rst),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    beat_t stored;

    always_ff @(posedge entry_clock) begin
      stored <= push_beat;
    end

    assign skid[entry] = stored;
  end

  // smp_tready falls when the input register and the buffer together hold eight beats
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write_pointer <= 3'd0;
      skid_read_pointer <= 3'd0;
      skid_count <= 4'd0;
      ready_reg <= 1'b1;
    end else begin
      skid_write_pointer <= skid_write_pointer + {2'd0, push};
      skid_read_pointer <= skid_read_pointer + {2'd0, pop};
      skid_count <= skid_count_next;
      ready_reg <= skid_count_next + {3'd0, accept} < 4'(SKID_DEPTH);
    end
  end

  // write stage
  slrx_clock_gate u_write_gate (
    .clk(clk),
    .enable(pop),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_beat <= head;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pop;
    end
  end

  assign grid_write_valid = write_valid;
  assign grid_write_parity = write_beat.parity;
  assign grid_write_addr = write_beat.addr;
  assign grid_write_data0 = write_beat.data[31:0];
  assign grid_write_data1 = write_beat.data[63:32];
  assign write_final = write_valid && write_beat.done && pending_number == 4'd12;

  // subchannel under the configuration held at the write, since a take may fall inside a symbol
  always_comb begin
    write_subch = 5'd0;
    for (int count = 1; count < NUM_RBS; count++) begin
      if (core_config.subch_size != 5'd0 && 10'(write_beat.rb) >= 10'(count) * 10'(core_config.subch_size)) begin
        write_subch = write_subch + 5'd1;
      end
    end
    write_rssi_add = write_beat.rssi_symbol && core_config.subch_size != 5'd0 && write_subch < core_config.num_subch;
  end

  slrx_rssi u_rssi (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .num_subch(core_config.num_subch),
    .rssi_enable(core_config.rssi_enable),
    .beat_add(write_valid && write_rssi_add),
    .beat_clear(write_valid && write_beat.rssi_clear),
    .beat_data(write_beat.data),
    .beat_subch(write_subch),
    .beat_final(write_final),
    .beat_report(pending_valid),
    .beat_slot(pending_slot),
    .busy(rssi_busy),
    .rssi_valid(rssi_valid),
    .rssi_record(rssi_record),
    .rssi_ready(rssi_ready)
  );

endmodule
