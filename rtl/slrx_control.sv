module slrx_control
  import slrx_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input config_t core_config,
  input logic core_config_valid,
  output logic core_idle,
  input logic core_config_take,
  // verilator lint_off UNUSEDSIGNAL
  input logic [63:0] dec_data,
  // verilator lint_on UNUSEDSIGNAL
  input logic dec_valid,
  output logic dec_ready,
  input logic symbol_done,
  input logic [3:0] symbol_done_number,
  input logic [5:0] symbol_done_slot,
  output job_t job,
  output logic job_start,
  output logic job_abort,
  input logic est_busy,
  // verilator lint_off UNUSEDSIGNAL
  input logic est_done,
  // verilator lint_on UNUSEDSIGNAL
  input logic est_drop,
  input logic eq_done,
  input logic eq_drop,
  output logic event_drop_job
);

  localparam int QUEUE_DEPTH = 4;

  logic dec_ready_reg;
  logic running;
  logic eq_done_seen;
  logic drop_seen;
  logic [2:0] waiting;
  logic [1:0] head;
  logic [2:0] drops_pending;
  job_t queue [QUEUE_DEPTH];

  // decode port register
  // a result is checked and queued in the cycle after its transfer, because the 500 ps
  // input budget leaves no room for the check. This adds one cycle to the turnaround.
  logic decode_fire;
  logic decode_pending;
  logic decode_clk;
  logic [48:0] decode_data;

  assign decode_fire = dec_valid & dec_ready;

  slrx_clock_gate u_decode_gate (
    .clk(clk),
    .enable(decode_fire),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_data <= dec_data[48:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_pending <= 1'b0;
    end else begin
      decode_pending <= decode_fire;
    end
  end

  // decode result fields
  job_t decode_job;
  logic allocation_over;
  logic decode_reject;
  logic decode_accept;

  assign decode_job.kind = JOB_PSSCH;
  assign decode_job.slot = decode_data[5:0];
  assign decode_job.start_subch = decode_data[10:6];
  assign decode_job.num_subch = decode_data[15:11];
  assign decode_job.layers = decode_data[16];
  assign decode_job.modulation = decode_data[18:17];
  assign decode_job.dmrs_code = decode_data[20:19];
  assign decode_job.n_id = decode_data[36:21];
  assign decode_job.source = decode_data[44:37];
  assign decode_job.tag = decode_data[48:45];
  assign decode_job.psfch_slot = 1'b0;

  assign allocation_over = 6'(decode_job.start_subch) + 6'(decode_job.num_subch) > 6'(core_config.num_subch);
  assign decode_reject = (decode_job.dmrs_code == 2'd3) | (decode_job.num_subch == 5'd0) | allocation_over;
  assign decode_accept = decode_pending & !decode_reject;

  // pscch schedule
  job_t pscch_job;
  logic pscch_create;

  assign pscch_create = core_config_valid & core_config.pscch_enable & symbol_done & (symbol_done_number == pscch_last_symbol(core_config));

  assign pscch_job.kind = JOB_PSCCH;
  assign pscch_job.slot = symbol_done_slot;
  assign pscch_job.start_subch = 5'd0;
  assign pscch_job.num_subch = core_config.num_subch;
  assign pscch_job.layers = 1'b0;
  assign pscch_job.modulation = 2'd0;
  assign pscch_job.dmrs_code = 2'd0;
  assign pscch_job.n_id = core_config.pscch_id;
  assign pscch_job.source = 8'd0;
  assign pscch_job.tag = 4'd0;
  assign pscch_job.psfch_slot = 1'b0;

  // job start
  logic queue_empty;
  logic can_start;
  logic start_if_rejected;
  logic start;
  logic pscch_enter;
  logic pscch_drop;
  job_t first_job;
  job_t next_job;

  assign queue_empty = waiting == 3'd0;
  assign can_start = !running & !core_config_take;
  assign start_if_rejected = can_start & (!queue_empty | pscch_create);
  assign start = decode_accept ? can_start : start_if_rejected;
  assign pscch_enter = pscch_create & ((waiting != 3'(QUEUE_DEPTH)) | can_start);
  assign pscch_drop = pscch_create & !pscch_enter;
  assign first_job = pscch_enter ? pscch_job : decode_job;
  assign next_job = queue_empty ? first_job : queue[head];

  // core_idle leaves out core_config_take and the decode check, so that the configuration
  // side can use it in the same cycle without a loop or a long path. It also leaves out a
  // result taken in this cycle: dec_valid arrives 500 ps into the cycle, and through the take
  // it reached the job start, the queue gates and dec_ready (-68.7 ps at SS in the second
  // full pass's sign-off). A result taken in the cycle of a take is checked in the next
  // cycle, against the new configuration.
  assign core_idle = !running & queue_empty & !pscch_create & !decode_pending;

  // queue
  // arrivals are written behind the waiting jobs with the pscch job first, and a job that
  // starts from an empty queue is written and popped in one cycle. A rejected decode
  // result is written but not counted, which keeps the decode check off the entry enables
  logic first_write;
  logic second_write;
  logic [1:0] first_slot;
  logic [1:0] second_slot;
  logic [2:0] waiting_if_rejected;
  logic [2:0] waiting_if_accepted;
  logic [2:0] waiting_next;

  assign first_write = pscch_enter | decode_pending;
  assign second_write = pscch_enter & decode_pending;
  assign first_slot = head + waiting[1:0];
  assign second_slot = first_slot + 2'd1;

  // counts for both outcomes of the decode check
  assign waiting_if_rejected = waiting + 3'(pscch_enter) - 3'(start_if_rejected);
  assign waiting_if_accepted = waiting + 3'(pscch_enter) + 3'd1 - 3'(can_start);
  assign waiting_next = decode_accept ? waiting_if_accepted : waiting_if_rejected;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic entry_clk;
    job_t entry_job;

    slrx_clock_gate u_gate (
      .clk(clk),
      .enable((first_write & (first_slot == 2'(entry))) | (second_write & (second_slot == 2'(entry)))),
      .rst(rst),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_job <= (pscch_enter && first_slot == 2'(entry)) ? pscch_job : decode_job;
    end

    assign queue[entry] = entry_job;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
      head <= '0;
    end else begin
      waiting <= waiting_next;
      if (start) begin
        head <= head + 2'd1;
      end
    end
  end

  // running job
  logic job_end;
  logic job_drop;

  assign job_end = running & (eq_done | eq_done_seen) & !est_busy;
  assign job_drop = running & !drop_seen & (est_drop | eq_drop);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      eq_done_seen <= 1'b0;
      drop_seen <= 1'b0;
      job_start <= 1'b0;
      job_abort <= 1'b0;
    end else begin
      job_start <= start;
      job_abort <= job_drop;
      if (start) begin
        running <= 1'b1;
        eq_done_seen <= 1'b0;
        drop_seen <= 1'b0;
      end else begin
        if (job_end) begin
          running <= 1'b0;
        end
        if (running && eq_done) begin
          eq_done_seen <= 1'b1;
        end
        if (job_drop) begin
          drop_seen <= 1'b1;
        end
      end
    end
  end

  // job register
  logic job_clk;

  slrx_clock_gate u_job_gate (
    .clk(clk),
    .enable(start),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (rst) begin
      job <= '0;
    end else begin
      job <= next_job;
      job.psfch_slot <= slot_has_psfch(core_config.psfch_period, next_job.slot);
    end
  end

  // drop events
  // a rejected result, a pscch job that finds the queue full and a job drop can meet in
  // one cycle. The surplus leaves one pulse a cycle and holds dec_ready low until it is gone.
  logic decode_rejected;
  logic [2:0] drops_total;
  logic [2:0] drops_pending_next;

  assign drops_total = drops_pending + 3'(decode_rejected) + 3'(pscch_drop) + 3'(job_drop);
  assign drops_pending_next = (drops_total == 3'd0) ? 3'd0 : drops_total - 3'd1;

  assign decode_rejected = decode_pending & decode_reject;

  always_ff @(posedge clk) begin
    if (rst) begin
      drops_pending <= '0;
      event_drop_job <= 1'b0;
    end else begin
      drops_pending <= drops_pending_next;
      event_drop_job <= drops_total != 3'd0;
    end
  end

  // decode port
  // ready stops at three waiting jobs to leave room for a pscch job. A result taken in this
  // cycle is not in waiting_next yet, so it is counted as waiting without its decode check.
  logic ready_if_idle;
  logic ready_if_taken;

  assign ready_if_idle = core_config_valid & (waiting_next < 3'd3) & (drops_pending_next == 3'd0);
  assign ready_if_taken = core_config_valid & (waiting_next < 3'd2) & (drops_pending_next == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_ready_reg <= 1'b0;
    end else begin
      dec_ready_reg <= decode_fire ? ready_if_taken : ready_if_idle;
    end
  end

  assign dec_ready = dec_ready_reg & !rst;

endmodule
