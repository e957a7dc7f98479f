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

  logic [31:0] expected [3][MAX_RECORDS];
  int taken [3] = '{0, 0, 0};
  int limit [3];
  string kind_name [3] = '{"rsrp", "rssi", "psfch"};
  logic last_valid = 1'b0;
  logic last_ready = 1'b0;
  logic [31:0] last_record = '0;
  int total = 0;
  int failures = 0;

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
  end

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
          if (rec_tdata != expected[k][taken[k]]) begin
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
