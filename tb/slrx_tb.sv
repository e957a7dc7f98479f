`timescale 1ns / 1ps

module slrx_tb;

  localparam int MAX_STEPS = 4096;
  localparam int MAX_SAMPLES = 131072;
  localparam logic [31:0] ID_VALUE = 32'h534C5258;
  localparam logic [31:0] UNPREDICTED = 32'hFFFFFFFF;
  localparam int TURNAROUND_LIMIT = 64;

  // step codes
  localparam logic [7:0] OP_SYMBOL = 8'h01;
  localparam logic [7:0] OP_DECODE = 8'h02;
  localparam logic [7:0] OP_CSR_WRITE = 8'h03;
  localparam logic [7:0] OP_CSR_CHECK = 8'h04;
  localparam logic [7:0] OP_WAIT_LLR = 8'h05;
  localparam logic [7:0] OP_CORE_RESET = 8'h06;
  localparam logic [7:0] OP_CFG_RESET = 8'h07;
  localparam logic [7:0] OP_WAIT = 8'h08;
  localparam logic [7:0] OP_LLR_STALL = 8'h09;
  localparam logic [7:0] OP_REC_STALL = 8'h0A;
  localparam logic [7:0] OP_WAIT_RECORDS = 8'h0B;
  localparam logic [7:0] OP_CFG_CLOCK = 8'h0C;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic [63:0] smp_tdata = '0;
  logic smp_tvalid = 1'b0;
  logic smp_tlast = 1'b0;
  logic [9:0] smp_tuser = '0;
  logic smp_tready;
  logic [63:0] dec_data = '0;
  logic dec_valid = 1'b0;
  logic dec_ready;
  logic [47:0] llr_tdata;
  logic llr_tvalid;
  logic llr_tlast;
  logic [7:0] llr_tuser;
  logic llr_tready = 1'b1;
  logic [31:0] rec_tdata;
  logic rec_tvalid;
  logic rec_tready = 1'b1;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  slrx dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .smp_tdata  (smp_tdata),
    .smp_tvalid (smp_tvalid),
    .smp_tlast  (smp_tlast),
    .smp_tuser  (smp_tuser),
    .smp_tready (smp_tready),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .llr_tdata  (llr_tdata),
    .llr_tvalid (llr_tvalid),
    .llr_tlast  (llr_tlast),
    .llr_tuser  (llr_tuser),
    .llr_tready (llr_tready),
    .rec_tdata  (rec_tdata),
    .rec_tvalid (rec_tvalid),
    .rec_tready (rec_tready),
    .csr_req    (csr_req),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // case files
  string test = "";
  logic [31:0] meta [16];
  logic [127:0] steps [MAX_STEPS];
  logic [73:0] samples [MAX_SAMPLES];
  int step_count = 0;
  int sample_count = 0;
  int expected_llr = 0;
  int expected_rsrp = 0;
  int expected_rssi = 0;
  int expected_psfch = 0;
  longint unsigned watchdog_cycles = 64'd100000;
  int take_required = 0;
  int failures = 0;

  function automatic void fail(input string reason);
    failures++;
    if (failures <= 10) begin
      $display("BENCH FAIL: %s", reason);
    end
  endfunction

  function automatic logic readable(input string path);
    int fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  initial begin
    string folder;

    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test=NAME given");
    end
    folder = {"tests/cases/", test, "/"};
    for (int i = 0; i < 16; i++) begin
      meta[i] = '0;
    end
    if (!readable({folder, "meta.hex"}) || !readable({folder, "steps.hex"})) begin
      fail({"case ", folder, " is missing meta.hex or steps.hex"});
    end else begin
      $readmemh({folder, "meta.hex"}, meta);
      $readmemh({folder, "steps.hex"}, steps);
      step_count = int'(meta[0]);
      sample_count = int'(meta[1]);
      expected_llr = int'(meta[2]);
      expected_rsrp = int'(meta[3]);
      expected_rssi = int'(meta[4]);
      expected_psfch = int'(meta[5]);
      watchdog_cycles = longint'(meta[10]);
      take_required = int'(meta[11]);
      if (step_count > MAX_STEPS || sample_count > MAX_SAMPLES || expected_llr > llr_sink.MAX_BEATS
          || expected_rsrp > record_sink.MAX_RECORDS || expected_rssi > record_sink.MAX_RECORDS
          || expected_psfch > record_sink.MAX_RECORDS) begin
        fail({"case ", folder, " is larger than the bench arrays"});
      end
      if (sample_count > 0) begin
        if (readable({folder, "samples.hex"})) begin
          $readmemh({folder, "samples.hex"}, samples);
        end else begin
          fail({"case ", folder, " is missing samples.hex"});
        end
      end
      if (expected_llr > 0 && !readable({folder, "llr.hex"})) begin
        fail({"case ", folder, " is missing llr.hex"});
      end
    end
  end

  // test mode for the whole run, with scan_en low
  initial begin
    int scan_value;

    if ($value$plusargs("scan_mode=%d", scan_value)) begin
      scan_mode = scan_value != 0;
    end
  end

  // clocks
  real clk_period = 1.0;
  real cfg_half_period = 2.001;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // cfg_clk is 0.05% slow and starts at an odd picosecond, so its edges sweep every
  // phase of clk and never coincide with one
  initial begin
    #1.371;
    forever begin
      cfg_clk = ~cfg_clk;
      #(cfg_half_period);
    end
  end

  // reset windows as the block's synchronizers see them
  logic core_armed;
  logic core_held;
  logic core_held_before;
  logic cfg_armed;
  logic cfg_held;

  slrx_tb_reset_window core_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .armed       (core_armed),
    .held        (core_held),
    .held_before (core_held_before)
  );

  slrx_tb_reset_window cfg_window (
    .clk         (cfg_clk),
    .rst_n       (cfg_rst_n),
    .scan_mode   (scan_mode),
    .armed       (cfg_armed),
    .held        (cfg_held),
    .held_before ()
  );

  // receivers and monitors
  int llr_position;
  int symbol_cycles;
  int llr_errors;
  int records_received;
  int record_errors;
  int csr_errors;

  slrx_tb_llr_sink llr_sink (
    .clk            (clk),
    .armed          (core_armed),
    .held           (core_held),
    .held_before    (core_held_before),
    .llr_tdata      (llr_tdata),
    .llr_tvalid     (llr_tvalid),
    .llr_tlast      (llr_tlast),
    .llr_tuser      (llr_tuser),
    .llr_tready     (llr_tready),
    .expected_beats (expected_llr),
    .position       (llr_position),
    .symbol_cycles  (symbol_cycles),
    .errors         (llr_errors)
  );

  slrx_tb_record_sink record_sink (
    .clk            (clk),
    .armed          (core_armed),
    .held           (core_held),
    .held_before    (core_held_before),
    .rec_tdata      (rec_tdata),
    .rec_tvalid     (rec_tvalid),
    .rec_tready     (rec_tready),
    .expected_rsrp  (expected_rsrp),
    .expected_rssi  (expected_rssi),
    .expected_psfch (expected_psfch),
    .received       (records_received),
    .errors         (record_errors)
  );

  slrx_tb_csr_monitor csr_monitor (
    .cfg_clk   (cfg_clk),
    .armed     (cfg_armed),
    .held      (cfg_held),
    .csr_req   (csr_req),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .errors    (csr_errors)
  );

  // ready inputs
  longint unsigned cycle = 0;
  int seed = 1;
  int stall_percent = 0;
  longint unsigned llr_stall_end = 0;
  longint unsigned rec_stall_end = 0;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("stall_percent=%d", stall_percent)) begin
      stall_percent = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    llr_tready <= cycle >= llr_stall_end && $urandom_range(99) >= stall_percent;
    rec_tready <= cycle >= rec_stall_end && $urandom_range(99) >= stall_percent;

    if (core_armed) begin
      if (core_held && (smp_tready || dec_ready)) begin
        fail($sformatf("ready high while the core is in reset (smp_tready %0d, dec_ready %0d)", smp_tready, dec_ready));
      end
      if ($isunknown({smp_tready, dec_ready})) begin
        fail("smp_tready or dec_ready is unknown");
      end
    end
  end

  // a core reset clears the jobs and the history ring, so neither stream has anything to
  // send until the core holds a configuration again, which dec_ready shows
  logic core_unconfigured = 1'b0;

  always @(posedge clk) begin
    if (core_held && core_held_before) begin
      core_unconfigured <= 1'b1;
    end else if (!core_held && dec_ready) begin
      core_unconfigured <= 1'b0;
    end

    if (core_armed && core_unconfigured && !core_held) begin
      if (llr_tvalid) begin
        fail("llr_tvalid high after a core reset, before the core holds a configuration");
      end
      if (rec_tvalid) begin
        fail("rec_tvalid high after a core reset, before the core holds a configuration");
      end
    end
  end

  // register reads around resets
  logic id_reads = 1'b0;
  logic status_reads = 1'b0;
  logic [2:0] core_held_seen = '0;
  logic status_known = 1'b0;
  logic status_expected = 1'b0;
  int status_busy_total = 0;

  // CORE_IN_RESET is judged only where the core reset level stood still over the three
  // cfg_clk edges before the request, which covers its synchronizer and the read register
  always @(posedge cfg_clk) begin
    if (id_reads && csr_ack && csr_rdata != ID_VALUE) begin
      fail($sformatf("ID read 0x%08x around the configuration reset", csr_rdata));
    end

    if (status_reads && csr_ack && status_known) begin
      if (csr_rdata[1] != status_expected) begin
        fail($sformatf("STATUS read 0x%08x through a core reset, CORE_IN_RESET expected %0d", csr_rdata,
                       status_expected));
      end else if (status_expected) begin
        status_busy_total++;
      end
    end
    if (csr_req && !csr_ack && !cfg_held) begin
      status_known <= csr_addr == 8'h14 && (&core_held_seen || !(|core_held_seen));
      status_expected <= core_held_seen[0];
    end
    core_held_seen <= {core_held_seen[1:0], core_held};
  end

  // turnaround of each marked result
  int turnaround_marks = 0;
  int turnaround_measured = 0;
  longint unsigned turnaround_start = 0;
  logic [63:0] turnaround_result = '0;
  logic [31:0] pool_written = '0;
  logic [1:0] sensing_written = '0;
  int turnaround_cycles = -1;
  int turnaround_misses = 0;

  function automatic string format_name(input logic [1:0] modulation);
    case (modulation)
      2'd0: return "QPSK";
      2'd1: return "16QAM";
      2'd2: return "64QAM";
      default: return "256QAM";
    endcase
  endfunction

  function automatic string pool_name(input logic [31:0] pool);
    string name = $sformatf("%0d x %0d RB", pool[9:5], pool[4:0]);

    if (pool[17]) begin
      return $sformatf("%s, PSCCH %0d RB", name, pool[14:10]);
    end
    return {name, ", no PSCCH"};
  endfunction

  function automatic string sensing_name(input logic [1:0] sensing);
    case (sensing)
      2'd0: return "no sensing";
      2'd1: return "RSSI";
      2'd2: return "RSRP";
      default: return "RSSI and RSRP";
    endcase
  endfunction

  function automatic string job_name(input logic [63:0] result, input logic [1:0] sensing);
    string subchannels = $sformatf("subchannel %0d", result[10:6]);
    string layers = result[16] ? "2 layers" : "1 layer";

    if (result[15:11] > 5'd1) begin
      subchannels = $sformatf("subchannels %0d to %0d", result[10:6], int'(result[10:6]) + int'(result[15:11]) - 1);
    end
    return $sformatf("%s, %s, %s, %0d DMRS, %s", subchannels, format_name(result[18:17]), layers,
                     int'(result[20:19]) + 2, sensing_name(sensing));
  endfunction

  always @(posedge clk) begin
    int cycles;
    string job;

    if (turnaround_measured < turnaround_marks && llr_tvalid && llr_tuser[0] && !llr_tuser[1]
        && llr_tuser[7:4] == turnaround_result[48:45]) begin
      cycles = int'(cycle - turnaround_start);
      job = {pool_name(pool_written), ", ", job_name(turnaround_result, sensing_written)};
      $display("bench: turnaround %s: %0d cycles", job, cycles);

      // counted apart from failures, so that the run goes on and prints every figure
      if (cycles > TURNAROUND_LIMIT) begin
        $display("BENCH FAIL: turnaround %s: %0d cycles, limit %0d", job, cycles, TURNAROUND_LIMIT);
        turnaround_misses++;
      end
      turnaround_measured <= turnaround_marks;
      if (cycles > turnaround_cycles) begin
        turnaround_cycles <= cycles;
      end
    end
  end

  function automatic void check_turnaround_beat();
    if (turnaround_measured < turnaround_marks) begin
      fail($sformatf("marked decode result %0d got no llr beat", turnaround_marks));
    end
  endfunction

  // stop and watchdog
  int stop_countdown = -1;

  always @(posedge clk) begin
    int total;

    total = failures + llr_errors + record_errors + csr_errors;
    if (total != 0 && stop_countdown < 0) begin
      stop_countdown <= 8;
    end
    if (stop_countdown == 0) begin
      $display("BENCH FAIL: %0d failures in run %s", total, test);
      $fatal(1);
    end else if (stop_countdown > 0) begin
      stop_countdown <= stop_countdown - 1;
    end

    if (cycle >= watchdog_cycles) begin
      $display("BENCH FAIL: watchdog after %0d cycles in run %s", cycle, test);
      $fatal(1);
    end
  end

  // inputs are driven and outputs read at the falling edge. verilator runs a nonblocking
  // assignment in an initial block as a blocking one, which would race the flip-flops of
  // the block at the rising edge

  realtime clk_fall_time = -1.0;

  task automatic clk_fall();
    @(negedge clk);
    clk_fall_time = $realtime;
  endtask

  // register port master
  logic csr_chained = 1'b0;

  task automatic csr_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input logic keep);
    wait (!status_reads);
    if (!csr_chained) begin
      @(negedge cfg_clk);
    end
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    do begin
      @(negedge cfg_clk);
    end while (!csr_ack);
    read_data = csr_rdata;

    // csr_req stays high through the acknowledge edge
    @(negedge cfg_clk);
    csr_chained = keep;
    if (!keep) begin
      csr_req = 1'b0;
      csr_we = 1'b0;
      csr_addr = '0;
      csr_wdata = '0;
    end
  endtask

  // resets
  function automatic real offset_ns(input logic [7:0] picoseconds, input real period);
    if (picoseconds == 8'd0) begin
      return period / 2.0;
    end
    return real'(picoseconds) / 1000.0;
  endfunction

  // the first transfer after a release is taken at the third edge, or at the first in scan mode.
  // the task returns at the fall before that edge, so the next step's access lands in that cycle
  task automatic release_core(input real offset);
    #(offset);
    rst_n = 1'b1;
    if (!scan_mode) begin
      @(posedge clk);
      @(negedge clk);
    end
    clk_fall();
    if (smp_tready !== 1'b1) begin
      fail("smp_tready low in the first cycle after the core reset");
    end
    if (dec_ready !== 1'b0) begin
      fail("dec_ready high in the first cycle after the core reset, before the core holds a configuration");
    end
  endtask

  // status reads through a core reset, which leaves the register port running
  task automatic read_status_through(input int cycles);
    int busy_before = status_busy_total;

    status_reads = 1'b1;
    @(negedge cfg_clk);
    csr_req = 1'b1;
    csr_we = 1'b0;
    csr_addr = 8'h14;
    csr_wdata = '0;
    wait (rst_n);
    repeat (8) begin
      @(posedge cfg_clk);
    end
    do begin
      @(negedge cfg_clk);
    end while (!csr_ack);
    csr_req = 1'b0;
    csr_addr = '0;
    if (cycles >= 32 && status_busy_total == busy_before) begin
      fail($sformatf("a core reset of %0d cycles never read as CORE_IN_RESET", cycles));
    end
    status_reads = 1'b0;
  endtask

  task automatic core_reset(input int cycles, input real offset, input logic with_status);
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    if (with_status) begin
      fork
        read_status_through(cycles);
      join_none
    end
    repeat (cycles) begin
      @(posedge clk);
    end
    release_core(offset);
  endtask

  // a read of ID is held on the port from the third edge of the reset on, and must be
  // taken at the third edge after release, or at the first in scan mode
  task automatic release_cfg(input int cycles, input real offset);
    int edges = 2;

    repeat (2) begin
      @(posedge cfg_clk);
    end
    @(negedge cfg_clk);
    csr_req = 1'b1;
    csr_we = 1'b0;
    csr_addr = 8'h00;
    csr_wdata = '0;
    while (edges < cycles) begin
      @(posedge cfg_clk);
      edges++;
    end
    #(offset);
    cfg_rst_n = 1'b1;
    @(posedge cfg_clk);
    repeat (scan_mode ? 1 : 3) begin
      @(negedge cfg_clk);
    end
    if (!csr_ack) begin
      fail("register read not taken in the first cycle after the configuration reset");
    end else if (csr_rdata != ID_VALUE) begin
      fail($sformatf("ID read 0x%08x after the configuration reset", csr_rdata));
    end
    @(negedge cfg_clk);
    csr_req = 1'b0;
    csr_chained = 1'b0;
  endtask

  // ID reads run back to back into the reset, one taken every second edge. The lead
  // alternates between resets, so the last request before the reset is taken at the first
  // edge after the fall in one reset and at the second in the next
  int cfg_resets = 0;

  task automatic cfg_reset(input int cycles, input real offset);
    int lead = 1 + cfg_resets % 2;

    cfg_resets++;
    wait (!status_reads);
    @(negedge cfg_clk);
    csr_req = 1'b1;
    csr_we = 1'b0;
    csr_addr = 8'h00;
    csr_wdata = '0;
    id_reads = 1'b1;
    repeat (lead) begin
      @(posedge cfg_clk);
    end
    #(offset);
    cfg_rst_n = 1'b0;
    release_cfg(cycles, offset);
    id_reads = 1'b0;
  endtask

  // configuration takes whose rssi records the record sink checks against the beat of the take
  int watched_steps = 0;

  function automatic void watch_take();
    if (watched_steps >= record_sink.watched) begin
      fail($sformatf("watched take %0d has no entry in takes.hex", watched_steps));
    end else begin
      slrx_tb_take_pkg::watch_entry = watched_steps;
      slrx_tb_take_pkg::watch_symbol = record_sink.take_symbol[watched_steps];
      slrx_tb_take_pkg::watch_armed = 1'b1;
    end
    watched_steps++;
  endfunction

  // a reset that a CORE_RESET or CFG_RESET step leaves to the next SYMBOL step
  logic [127:0] deferred_reset = '0;
  logic reset_running = 1'b0;

  task automatic start_deferred_reset();
    logic [127:0] step = deferred_reset;

    deferred_reset = '0;
    reset_running = 1'b1;
    if (step[127:120] == OP_CORE_RESET && step[66]) begin
      watch_take();
    end
    fork
      begin
        if (step[127:120] == OP_CORE_RESET) begin
          core_reset(int'(step[119:96]), offset_ns(step[7:0], clk_period), !cfg_reset_alongside);
        end else begin
          cfg_reset(int'(step[119:96]), offset_ns(step[7:0], 2.0 * cfg_half_period));
        end
        reset_running = 1'b0;
      end
    join_none
  endtask

  // a configuration reset that runs alongside later steps, which leave the register port to it
  logic cfg_reset_alongside = 1'b0;

  task automatic start_cfg_reset_alongside(input int cycles, input real offset);
    cfg_reset_alongside = 1'b1;
    fork
      begin
        cfg_reset(cycles, offset);
        cfg_reset_alongside = 1'b0;
      end
    join_none
  endtask

  // a core reset that runs alongside later steps, which start once the core is in reset
  logic core_reset_alongside = 1'b0;

  task automatic start_core_reset_alongside(input int cycles, input real offset);
    core_reset_alongside = 1'b1;
    fork
      begin
        core_reset(cycles, offset, !cfg_reset_alongside);
        core_reset_alongside = 1'b0;
      end
    join_none
    wait (core_held && core_held_before);
  endtask

  // a decode result presented by the next SYMBOL step, whose first beat must follow it by
  // exactly placement_delay cycles
  logic [127:0] placed_decode = '0;
  logic placement_open = 1'b0;
  int placement_delay = 0;
  longint unsigned decode_taken = 0;

  always @(posedge clk) begin
    longint unsigned taken;

    taken = dec_valid && dec_ready ? cycle : decode_taken;
    decode_taken <= taken;
    if (placement_open && smp_tvalid && smp_tready && cycle - taken != longint'(placement_delay)) begin
      fail($sformatf("first beat of the placed symbol taken %0d cycles after the decode result, %0d expected",
                     cycle - taken, placement_delay));
    end
  end

  // steps

  // back-to-back steps keep the port busy in every cycle
  task automatic align_clk();
    if ($realtime != clk_fall_time) begin
      clk_fall();
    end
  endtask

  // a register write that a CSR_WRITE step leaves to a beat of the next SYMBOL step
  logic [127:0] deferred_write = '0;

  task automatic start_deferred_write();
    logic [127:0] step = deferred_write;

    deferred_write = '0;
    start_csr_write_alongside(step[103:96], step[95:64]);
    if (step[2]) begin
      watch_take();
    end
  endtask

  task automatic send_symbol(input int count, input int first, input logic [63:0] options);
    int defer_at = int'(deferred_reset[95:72]);
    int write_at = int'(deferred_write[47:32]);
    logic ready;

    align_clk();
    if (placed_decode != '0) begin
      present_decode(placed_decode[63:0]);
      placement_delay = int'(placed_decode[79:72]);
      placed_decode = '0;
      fork
        withdraw_decode();
      join_none
      wait_cycles(placement_delay);
      placement_open = 1'b1;
    end
    for (int i = 0; i < count; i++) begin
      if (deferred_reset != '0 && i == defer_at) begin
        start_deferred_reset();
      end
      if (deferred_write != '0 && i == write_at) begin
        start_deferred_write();
      end
      smp_tdata = samples[first + i][63:0];
      smp_tuser = samples[first + i][73:64];
      smp_tlast = i == count - 1 && !options[1];
      smp_tvalid = 1'b1;
      do begin
        ready = smp_tready;
        clk_fall();
      end while (!ready);
      placement_open = 1'b0;
      if (options[0] && options[15:8] != 8'd0 && i < count - 1) begin
        smp_tvalid = 1'b0;
        repeat (int'(options[15:8])) begin
          clk_fall();
        end
      end
    end
    smp_tvalid = 1'b0;
    smp_tlast = 1'b0;
    if (deferred_reset != '0) begin
      start_deferred_reset();
    end
    if (deferred_write != '0) begin
      start_deferred_write();
    end
    wait (!reset_running);
  endtask

  // returns at the fall before the edge that takes the result
  task automatic present_decode(input logic [63:0] result);
    logic ready;

    align_clk();
    dec_data = result;
    dec_valid = 1'b1;
    ready = dec_ready;
    while (!ready) begin
      clk_fall();
      ready = dec_ready;
    end
  endtask

  task automatic withdraw_decode();
    clk_fall();
    dec_valid = 1'b0;
    dec_data = '0;
  endtask

  task automatic send_decode(input logic [63:0] result, input logic marked);
    present_decode(result);
    if (marked) begin
      check_turnaround_beat();
    end
    withdraw_decode();
    if (marked) begin
      turnaround_start = cycle - 1;
      turnaround_result = result;
      turnaround_marks++;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      clk_fall();
    end
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask,
                                input logic keep, input string context_name);
    logic [31:0] read_data;

    csr_access(1'b0, address, '0, read_data, keep);
    if ((read_data & mask) != (value & mask)) begin
      fail($sformatf("%s: register 0x%02x read 0x%08x, expected 0x%08x under mask 0x%08x", context_name, address,
                     read_data, value, mask));
    end
  endtask

  // a register write that runs alongside later steps, so that they meet its crossing
  logic csr_write_alongside = 1'b0;

  task automatic start_csr_write_alongside(input logic [7:0] address, input logic [31:0] data);
    csr_write_alongside = 1'b1;
    fork
      begin
        logic [31:0] unused;

        csr_access(1'b1, address, data, unused, 1'b0);
        csr_write_alongside = 1'b0;
      end
    join_none
  endtask

  task automatic run_step(input int index);
    logic [127:0] step = steps[index];
    logic [7:0] op = step[127:120];
    int a = int'(step[119:96]);
    logic [31:0] b = step[95:64];
    logic [63:0] c = step[63:0];
    logic keep = index + 1 < step_count && steps[index + 1][127:120] inside {OP_CSR_WRITE, OP_CSR_CHECK};
    logic [31:0] unused;

    if (op inside {OP_CSR_WRITE, OP_CSR_CHECK, OP_CORE_RESET, OP_CFG_RESET}) begin
      wait (!csr_write_alongside);
    end
    if (op == OP_CSR_WRITE && step[103:96] == 8'h01) begin
      pool_written = b;
    end
    if (op == OP_CSR_WRITE && step[103:96] == 8'h07) begin
      sensing_written = b[1:0];
    end

    case (op)
      OP_SYMBOL: begin
        if (int'(b) + a > sample_count) begin
          fail($sformatf("step %0d sends beats past the %0d in samples.hex", index, sample_count));
        end else begin
          send_symbol(a, int'(b), c);
        end
      end
      OP_DECODE: begin
        if (b[0]) begin
          placed_decode = step;
        end else begin
          send_decode(c, step[96]);
        end
      end
      OP_CSR_WRITE, OP_CSR_CHECK: begin
        if (cfg_reset_alongside) begin
          fail($sformatf("step %0d uses the register port during a configuration reset", index));
        end else if (op == OP_CSR_WRITE && c[1]) begin
          deferred_write = step;
        end else if (op == OP_CSR_WRITE && c[0]) begin
          start_csr_write_alongside(step[103:96], b);
          if (c[2]) begin
            watch_take();
          end
        end else if (op == OP_CSR_WRITE) begin
          csr_access(1'b1, step[103:96], b, unused, keep);
        end else begin
          check_register(step[103:96], b, c[31:0], keep, $sformatf("step %0d", index));
        end
      end
      OP_WAIT_LLR: begin
        while (llr_position < int'(b)) begin
          clk_fall();
        end
      end
      OP_CORE_RESET, OP_CFG_RESET: begin
        if (core_reset_alongside) begin
          fail($sformatf("step %0d starts a reset while a core reset runs alongside", index));
        end else if (b[0]) begin
          deferred_reset = step;
        end else if (op == OP_CORE_RESET && b[1]) begin
          if (b[2]) begin
            watch_take();
          end
          start_core_reset_alongside(a, offset_ns(c[7:0], clk_period));
        end else if (op == OP_CORE_RESET) begin
          if (b[2]) begin
            watch_take();
          end
          core_reset(a, offset_ns(c[7:0], clk_period), !cfg_reset_alongside);
        end else if (b[1]) begin
          start_cfg_reset_alongside(a, offset_ns(c[7:0], 2.0 * cfg_half_period));
        end else begin
          cfg_reset(a, offset_ns(c[7:0], 2.0 * cfg_half_period));
        end
      end
      OP_WAIT: wait_cycles(a);
      OP_LLR_STALL: begin
        align_clk();
        llr_stall_end = cycle + longint'(a);
      end
      OP_REC_STALL: begin
        align_clk();
        rec_stall_end = cycle + longint'(a);
      end
      OP_WAIT_RECORDS: begin
        while (records_received < int'(b)) begin
          clk_fall();
        end
      end
      OP_CFG_CLOCK: cfg_half_period = real'(a) / 2000.0;
      default: fail($sformatf("step %0d has unknown code 0x%02x", index, op));
    endcase
  endtask

  // run
  initial begin
    fork
      begin
        repeat (8) begin
          @(posedge clk);
        end
        release_core(0.29 * clk_period);
      end
      release_cfg(5, 1.1);
    join
    if (failures != 0) begin
      forever @(posedge clk);
    end

    $display("bench: run %s, %0d steps, %0d samples, %0d llr beats, %0d records", test, step_count, sample_count,
             expected_llr, expected_rsrp + expected_rssi + expected_psfch);
    for (int i = 0; i < step_count; i++) begin
      run_step(i);
    end
    if (deferred_reset != '0) begin
      fail("a deferred reset found no SYMBOL step after it");
    end
    if (placed_decode != '0) begin
      fail("a placed decode result found no SYMBOL step after it");
    end
    if (deferred_write != '0) begin
      fail("a deferred register write found no SYMBOL step after it");
    end
    wait (!cfg_reset_alongside && !core_reset_alongside && !csr_write_alongside);

    // drain and final counts
    while (llr_position < expected_llr || records_received < expected_rsrp + expected_rssi + expected_psfch) begin
      @(posedge clk);
    end
    wait_cycles(256);
    for (int i = 0; i < 4; i++) begin
      if (meta[6 + i] != UNPREDICTED) begin
        check_register(8'h10 + 8'(i), meta[6 + i], 32'hFFFFFFFF, 1'b0, "final counter");
      end
    end
    wait_cycles(16);
    check_turnaround_beat();

    // decode results taken in the cycle of a configuration take
    if (slrx_tb_take_pkg::probe_built) begin
      $display("bench: %0d decode results taken in the cycle of a configuration take", slrx_tb_take_pkg::coincidences);
      if (slrx_tb_take_pkg::coincidences < take_required) begin
        fail($sformatf("%0d decode results taken in the cycle of a configuration take, %0d required",
                       slrx_tb_take_pkg::coincidences, take_required));
      end
    end else if (take_required > 0) begin
      $display("bench: no take probe in this build, %0d results in the cycle of a configuration take not counted",
               take_required);
    end

    // watched configuration takes
    if (watched_steps != record_sink.watched) begin
      fail($sformatf("%0d steps watch a configuration take, takes.hex holds %0d", watched_steps,
                     record_sink.watched));
    end
    if (slrx_tb_take_pkg::probe_built) begin
      for (int i = 0; i < record_sink.watched; i++) begin
        if (slrx_tb_take_pkg::take_beats[i] == slrx_tb_take_pkg::TAKE_PENDING) begin
          fail($sformatf("watched configuration take %0d not seen", i));
        end else if (slrx_tb_take_pkg::take_beats[i] == slrx_tb_take_pkg::TAKE_OUTSIDE) begin
          fail($sformatf("watched configuration take %0d fell after symbol %0d", i, record_sink.take_symbol[i]));
        end else if (slrx_tb_take_pkg::take_beats[i] < record_sink.take_earliest[i]) begin
          fail($sformatf("watched configuration take %0d after %0d beats of symbol %0d, the case needs %0d", i,
                         slrx_tb_take_pkg::take_beats[i], record_sink.take_symbol[i], record_sink.take_earliest[i]));
        end
      end
    end else if (record_sink.watched > 0) begin
      $display("bench: no take probe in this build, the rssi records after %0d configuration takes matched one take beat each",
               record_sink.watched);
    end

    if (turnaround_cycles >= 0) begin
      $display("FIGURE turnaround_cycles %0d", turnaround_cycles);
    end
    if (symbol_cycles >= 0) begin
      $display("FIGURE symbol_cycles %0d", symbol_cycles);
    end
    failures += turnaround_misses;
    if (failures + llr_errors + record_errors + csr_errors != 0) begin
      forever @(posedge clk);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
