`timescale 1ns / 1ps

module slrx_tb_llr_sink (
  input  logic        clk,
  input  logic        armed,
  input  logic        held,
  input  logic        held_before,
  input  logic [47:0] llr_tdata,
  input  logic        llr_tvalid,
  input  logic        llr_tlast,
  input  logic [7:0]  llr_tuser,
  input  logic        llr_tready,
  input  int          expected_beats,
  output int          position,
  output int          symbol_cycles,
  output int          errors
);

  localparam int MAX_BEATS = 131072;

  logic [57:0] expected [MAX_BEATS];
  longint unsigned cycle = 0;
  logic in_packet = 1'b0;
  logic zero_filled = 1'b0;
  logic mark_open = 1'b0;
  longint unsigned mark_cycle = 0;
  logic last_valid = 1'b0;
  logic last_ready = 1'b0;
  logic [56:0] last_beat = '0;
  int next_beat = 0;
  int failures = 0;

  function automatic void fail(input string reason);
    failures++;
    if (failures <= 10) begin
      $display("BENCH FAIL: %s", reason);
    end
  endfunction

  // expected beats
  initial begin
    string test;
    string path;
    int fd;

    position = 0;
    symbol_cycles = -1;
    errors = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    path = {"tests/cases/", test, "/llr.hex"};
    fd = $fopen(path, "r");
    if (fd != 0) begin
      $fclose(fd);
      $readmemh(path, expected);
    end
  end

  // the first beat with the error bit may still start with LLRs of the job
  function automatic logic prefix_then_zero(input logic [47:0] data, input logic [47:0] reference);
    logic zero_run = 1'b0;
    for (int j = 0; j < 8; j++) begin
      if (data[6*j +: 6] != reference[6*j +: 6]) begin
        zero_run = 1'b1;
      end
      if (zero_run && data[6*j +: 6] != 6'd0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    logic [57:0] want;
    logic [56:0] beat;
    logic mark;

    cycle <= cycle + 1;
    beat = {llr_tlast, llr_tuser, llr_tdata};

    if (armed) begin
      if (llr_tvalid !== 1'b0 && llr_tvalid !== 1'b1) begin
        fail("llr_tvalid is unknown");
      end
      if (held && held_before && llr_tvalid) begin
        fail("llr_tvalid high while the core is in reset");
      end
      if (!held && !held_before && last_valid && !last_ready) begin
        if (!llr_tvalid) begin
          fail("llr_tvalid fell before the beat was taken");
        end else if (beat != last_beat) begin
          fail($sformatf("llr beat changed while stalled, 0x%015x to 0x%015x", last_beat, beat));
        end
      end

      // beat transfer
      if (llr_tvalid && llr_tready) begin
        if (next_beat >= expected_beats) begin
          fail($sformatf("llr beat 0x%015x beyond the %0d expected", beat, expected_beats));
        end else begin
          want = expected[next_beat];
          mark = want[57];
          if (llr_tuser[0] != !in_packet) begin
            fail($sformatf("llr beat %0d has llr_tuser[0] = %0d", next_beat, llr_tuser[0]));
          end
          if (llr_tuser[3]) begin
            fail($sformatf("llr beat %0d has llr_tuser[3] set", next_beat));
          end
          if (!want[50]) begin
            if (beat != want[56:0]) begin
              fail($sformatf("llr beat %0d is 0x%015x, expected 0x%015x", next_beat, beat, want[56:0]));
            end
          end else if (!llr_tuser[2]) begin
            if (zero_filled || beat != (want[56:0] & ~(57'd1 << 50))) begin
              fail($sformatf("llr beat %0d of a dropped job is 0x%015x, expected 0x%015x", next_beat, beat,
                             want[56:0] & ~(57'd1 << 50)));
            end
          end else begin
            if ({llr_tlast, llr_tuser} != want[56:48]) begin
              fail($sformatf("llr beat %0d has tlast and tuser 0x%03x, expected 0x%03x", next_beat,
                             {llr_tlast, llr_tuser}, want[56:48]));
            end
            if (zero_filled ? llr_tdata != 48'd0 : !prefix_then_zero(llr_tdata, want[47:0])) begin
              fail($sformatf("llr beat %0d carries the error bit with data 0x%012x, expected 0x%012x", next_beat,
                             llr_tdata, want[47:0]));
            end
            zero_filled = 1'b1;
          end

          // symbol timing
          if (mark) begin
            if (mark_open && int'(cycle - mark_cycle) > symbol_cycles) begin
              symbol_cycles <= int'(cycle - mark_cycle);
            end
            mark_open = 1'b1;
            mark_cycle = cycle;
          end

          next_beat++;
        end

        in_packet = !llr_tlast;
        if (llr_tlast) begin
          zero_filled = 1'b0;
          mark_open = 1'b0;
        end
      end

      // a core reset loses the rest of the packet in progress
      if (held && !held_before && in_packet) begin
        $display("bench: core reset cut the packet at llr beat %0d", next_beat);
        while (next_beat < expected_beats && !expected[next_beat][56]) begin
          next_beat++;
        end
        if (next_beat < expected_beats) begin
          next_beat++;
        end
        in_packet = 1'b0;
        zero_filled = 1'b0;
        mark_open = 1'b0;
      end
    end

    last_valid = llr_tvalid;
    last_ready = llr_tready;
    last_beat = beat;
    position <= next_beat;
    errors <= failures;
  end

endmodule
