`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam real SHIFT_PERIOD = 10.0;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // shift mode, with both resets held released
  slrx dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (1'b1),
    .smp_tdata  (64'd0),
    .smp_tvalid (1'b0),
    .smp_tlast  (1'b0),
    .smp_tuser  (10'd0),
    .smp_tready (),
    .dec_data   (64'd0),
    .dec_valid  (1'b0),
    .dec_ready  (),
    .llr_tdata  (),
    .llr_tvalid (),
    .llr_tlast  (),
    .llr_tuser  (),
    .llr_tready (1'b1),
    .rec_tdata  (),
    .rec_tvalid (),
    .rec_tready (1'b1),
    .csr_req    (1'b0),
    .csr_we     (1'b0),
    .csr_addr   (8'd0),
    .csr_wdata  (32'd0),
    .csr_ack    (),
    .csr_rdata  (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(SHIFT_PERIOD / 2) clk = !clk;
  always #(SHIFT_PERIOD / 2) cfg_clk = !cfg_clk;

  // chain lengths from the flow's chain listing
  logic [31:0] lengths [CHAINS];
  int longest;
  int segment;

  // a walking one at a place of its own in each chain, an alternating run, then a pseudo-random run
  logic [15:0] patterns [];
  logic [15:0] state [CHAINS];
  logic [15:0] word;

  task automatic make_patterns();
    patterns = new[3 * segment];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);
    end
    for (int cycle = 0; cycle < 3 * segment; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < segment) begin
          word[chain] = cycle == 8 + 3 * chain;
        end else if (cycle < 2 * segment) begin
          word[chain] = 1'((cycle + chain) % 2);
        end else begin
          state[chain] = {state[chain][14:0], state[chain][15] ^ state[chain][13] ^ state[chain][12] ^ state[chain][10]};
          word[chain] = state[chain][0];
        end
      end
      patterns[cycle] = word;
    end
  endtask

  int errors [CHAINS];
  int first_error [CHAINS];
  logic [15:0] expected;
  int failed;
  string path;

  initial begin
    if (!$value$plusargs("lengths=%s", path)) begin
      $display("SCAN FAIL: no +lengths file given");
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = '0;
    end
    $readmemh(path, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0 || $isunknown(lengths[chain])) begin
        $display("SCAN FAIL: no length for chain %0d in %s", chain, path);
        $fatal(1);
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    segment = longest + 16;
    make_patterns();

    // scan_in changes and scan_out is sampled at the falling edge, half a period clear of the shift edge
    for (int cycle = 0; cycle < 3 * segment + longest; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain] && cycle < 3 * segment + lengths[chain]) begin
          word = patterns[cycle - lengths[chain]];
          expected[chain] = word[chain] ^ lengths[chain][0];
          if (scan_out[chain] !== expected[chain]) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
            end
            errors[chain]++;
          end
        end
        word = cycle < 3 * segment ? patterns[cycle] : '0;
        scan_in[chain] = word[chain];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("chain %2d  length %4d  pass", chain, lengths[chain]);
      end else begin
        $display("chain %2d  length %4d  FAIL  %0d of %0d bits wrong, first at shift cycle %0d",
                 chain, lengths[chain], errors[chain], 3 * segment, first_error[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d bits through each", CHAINS, 3 * segment);
      $finish;
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
  end

endmodule
