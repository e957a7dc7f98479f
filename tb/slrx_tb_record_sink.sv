`timescale 1ns / 1ps

module slrx_tb_record_sink (
  input  logic        clk,
  input  logic        armed,
  input  logic        held,
  input  logic        held_before,
  input  logic [31:0] rec_tdata,
  input  logic        rec_tvalid,
  input  logic        rec_tready,
  input  int          expected_rsrp,
  input  int          expected_rssi,
  input  int          expected_psfch,
  output int          received,
  output int          errors
);

  localparam int MAX_RECORDS = 8192;
  localparam int TAKE_ROWS = 289;
  localparam int MAX_SUBCH = 24;
  localparam int TAKE_WORDS = 1 + slrx_tb_take_pkg::MAX_WATCHED * (4 + TAKE_ROWS * MAX_SUBCH);

  logic [31:0] expected [3][MAX_RECORDS];
  int taken [3] = '{0, 0, 0};
  int limit [3];
  string kind_name [3] = '{"rsrp", "rssi", "psfch"};
  logic last_valid = 1'b0;
  logic last_ready = 1'b0;
  logic [31:0] last_record = '0;
  int total = 0;
  int failures = 0;

  // rssi records after a watched configuration take, one row for each count of beats of the
  // watched symbol written before the take
  int watched = 0;
  int take_symbol [slrx_tb_take_pkg::MAX_WATCHED];
  int take_first [slrx_tb_take_pkg::MAX_WATCHED];
  int take_count [slrx_tb_take_pkg::MAX_WATCHED];
  int take_earliest [slrx_tb_take_pkg::MAX_WATCHED];
  logic [31:0] take_rows [slrx_tb_take_pkg::MAX_WATCHED][TAKE_ROWS * MAX_SUBCH];
  logic take_candidate [slrx_tb_take_pkg::MAX_WATCHED][TAKE_ROWS];

  function automatic void fail(input string reason);
    failures++;
    if (failures <= 10) begin
      $display("BENCH FAIL: %s", reason);
    end
  endfunction

  // expected records by kind
  initial begin
    string test;
    string path;
    logic [31:0] words [MAX_RECORDS];
    int fd;

    received = 0;
    errors = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    for (int k = 0; k < 3; k++) begin
      path = {"tests/cases/", test, "/", kind_name[k], ".hex"};
      fd = $fopen(path, "r");
      if (fd != 0) begin
        $fclose(fd);
        $readmemh(path, words);
        for (int i = 0; i < MAX_RECORDS; i++) begin
          expected[k][i] = words[i];
        end
      end
    end
    load_takes({"tests/cases/", test, "/takes.hex"});
  end

  task automatic load_takes(input string path);
    logic [31:0] words [TAKE_WORDS];
    int fd = $fopen(path, "r");
    int index = 1;

    if (fd == 0) begin
      return;
    end
    $fclose(fd);
    $readmemh(path, words);
    watched = int'(words[0]);
    if (watched > slrx_tb_take_pkg::MAX_WATCHED) begin
      fail($sformatf("%s holds %0d watched takes, more than the bench arrays", path, watched));
      watched = 0;
    end
    for (int entry = 0; entry < watched; entry++) begin
      take_symbol[entry] = int'(words[index]);
      take_first[entry] = int'(words[index + 1]);
      take_count[entry] = int'(words[index + 2]);
      take_earliest[entry] = int'(words[index + 3]);
      index += 4;
      if (take_count[entry] > MAX_SUBCH) begin
        fail($sformatf("%s gives %0d records for take %0d", path, take_count[entry], entry));
        take_count[entry] = 0;
      end
      for (int i = 0; i < TAKE_ROWS * take_count[entry]; i++) begin
        take_rows[entry][i] = words[index + i];
      end
      index += TAKE_ROWS * take_count[entry];
      for (int row = 0; row < TAKE_ROWS; row++) begin
        take_candidate[entry][row] = row >= take_earliest[entry];
      end
    end
  endtask

  function automatic int watched_entry(input int index);
    for (int entry = 0; entry < watched; entry++) begin
      if (index >= take_first[entry] && index < take_first[entry] + take_count[entry]) begin
        return entry;
      end
    end
    return -1;
  endfunction

  // without the probe the take is not seen, so the records must match one row, the same for all
  function automatic void check_watched(input int entry, input int index, input logic [31:0] record);
    int column = index - take_first[entry];
    int beats = slrx_tb_take_pkg::take_beats[entry];
    logic [31:0] value;
    logic found = 1'b0;

    if (!slrx_tb_take_pkg::probe_built) begin
      for (int row = 0; row < TAKE_ROWS; row++) begin
        if (take_candidate[entry][row] && take_rows[entry][row * take_count[entry] + column] != record) begin
          take_candidate[entry][row] = 1'b0;
        end
        found |= take_candidate[entry][row];
      end
      if (!found) begin
        fail($sformatf("rssi record %0d is 0x%08x, which no take after %0d to 288 beats of symbol %0d gives with the records before it",
                       index, record, take_earliest[entry], take_symbol[entry]));
      end
    end else if (beats < 0 || beats >= TAKE_ROWS) begin
      fail($sformatf("rssi record %0d is 0x%08x, and configuration take %0d was not seen inside symbol %0d", index,
                     record, entry, take_symbol[entry]));
    end else begin
      value = take_rows[entry][beats * take_count[entry] + column];
      if (record != value) begin
        fail($sformatf("rssi record %0d is 0x%08x, expected 0x%08x with the take after %0d beats of symbol %0d",
                       index, record, value, beats, take_symbol[entry]));
      end
    end
  endfunction

  always @(posedge clk) begin
    int k;

    limit[0] = expected_rsrp;
    limit[1] = expected_rssi;
    limit[2] = expected_psfch;

    if (armed) begin
      if (rec_tvalid !== 1'b0 && rec_tvalid !== 1'b1) begin
        fail("rec_tvalid is unknown");
      end
      if (held && held_before && rec_tvalid) begin
        fail("rec_tvalid high while the core is in reset");
      end
      if (!held && !held_before && last_valid && !last_ready) begin
        if (!rec_tvalid) begin
          fail("rec_tvalid fell before the record was taken");
        end else if (rec_tdata != last_record) begin
          fail($sformatf("record changed while stalled, 0x%08x to 0x%08x", last_record, rec_tdata));
        end
      end

      // record transfer
      if (rec_tvalid && rec_tready) begin
        k = int'(rec_tdata[31:28]) - 1;
        if (k < 0 || k > 2) begin
          fail($sformatf("record 0x%08x has no known kind", rec_tdata));
        end else if (taken[k] >= limit[k]) begin
          fail($sformatf("%s record 0x%08x beyond the %0d expected", kind_name[k], rec_tdata, limit[k]));
        end else begin
          if (k == 1 && watched_entry(taken[k]) >= 0) begin
            check_watched(watched_entry(taken[k]), taken[k], rec_tdata);
          end else if (rec_tdata != expected[k][taken[k]]) begin
            fail($sformatf("%s record %0d is 0x%08x, expected 0x%08x", kind_name[k], taken[k], rec_tdata,
                           expected[k][taken[k]]));
          end
          taken[k]++;
        end
        total++;
      end
    end

    last_valid = rec_tvalid;
    last_ready = rec_tready;
    last_record = rec_tdata;
    received <= total;
    errors <= failures;
  end

endmodule
