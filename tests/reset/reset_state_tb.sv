`timescale 1ns / 1ps

module reset_state_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real CFG_CLK_PERIOD = 4.0;
  localparam real CFG_CLK_PHASE = 0.37;
  localparam int RESET_CFG_CYCLES = 32;
  localparam int RUN_CYCLES = 400;
  localparam int FIRST_CHECKED_EDGE = 4;
  localparam int CONTROLS = 6;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic smp_tready;
  logic dec_ready;
  logic llr_tvalid;
  logic llr_tlast;
  logic rec_tvalid;
  logic csr_ack;

  // idle inputs: no valid, every ready high, no request, functional mode
  slrx dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .smp_tdata  (64'd0),
    .smp_tvalid (1'b0),
    .smp_tlast  (1'b0),
    .smp_tuser  (10'd0),
    .smp_tready (smp_tready),
    .dec_data   (64'd0),
    .dec_valid  (1'b0),
    .dec_ready  (dec_ready),
    .llr_tdata  (),
    .llr_tvalid (llr_tvalid),
    .llr_tlast  (llr_tlast),
    .llr_tuser  (),
    .llr_tready (1'b1),
    .rec_tdata  (),
    .rec_tvalid (rec_tvalid),
    .rec_tready (1'b1),
    .csr_req    (1'b0),
    .csr_we     (1'b0),
    .csr_addr   (8'd0),
    .csr_wdata  (32'd0),
    .csr_ack    (csr_ack),
    .csr_rdata  (),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   ()
  );

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(CFG_CLK_PHASE);
    forever #(CFG_CLK_PERIOD / 2) cfg_clk = !cfg_clk;
  end

  // control outputs, their clocks and what they were seen doing
  string names [CONTROLS] = '{"smp_tready", "dec_ready", "llr_tvalid", "llr_tlast", "rec_tvalid", "csr_ack"};
  string clocks [CONTROLS] = '{"clk", "clk", "clk", "clk", "clk", "cfg_clk"};
  logic [CONTROLS-1:0] controls;
  logic [CONTROLS-1:0] in_reset;
  int samples [CONTROLS];
  int unknown [CONTROLS];
  real first_unknown [CONTROLS];
  bit released = 1'b0;

  assign controls = {csr_ack, rec_tvalid, llr_tlast, llr_tvalid, dec_ready, smp_tready};

  // each bit is compared with both levels, because icarus gives 1 for $isunknown of a variable bit-select
  task automatic sample(int first, int last);
    logic value;
    for (int index = first; index <= last; index++) begin
      value = controls[index];
      samples[index]++;
      if (value !== 1'b0 && value !== 1'b1) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown[index]++;
      end
      if (!released) begin
        in_reset[index] = value;
      end
    end
  endtask

  // each output is sampled in the middle of its clock's cycle, from the fourth rising edge on
  int clk_edges = 0;
  int cfg_clk_edges = 0;

  always @(posedge clk) clk_edges++;
  always @(posedge cfg_clk) cfg_clk_edges++;

  always @(negedge clk) begin
    if (clk_edges >= FIRST_CHECKED_EDGE) begin
      sample(0, CONTROLS - 2);
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_clk_edges >= FIRST_CHECKED_EDGE) begin
      sample(CONTROLS - 1, CONTROLS - 1);
    end
  end

  int failed;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
    end

    // both resets from power-up, released together between edges of both clocks
    repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
    #(CLK_PERIOD / 4);
    released = 1'b1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("resets released at %0.2f ns", $realtime);

    repeat (RUN_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4);

    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] == 0) begin
        $display("%-10s  %-7s  %4d samples  in reset %b  after release %b  pass",
                 names[index], clocks[index], samples[index], in_reset[index],
                 controls[index]);
      end else begin
        $display("%-10s  %-7s  %4d samples  in reset %b  after release %b  FAIL  %0d unknown, first at %0.2f ns",
                 names[index], clocks[index], samples[index], in_reset[index],
                 controls[index], unknown[index], first_unknown[index]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("RESET PASS: %0d control outputs known from edge %0d", CONTROLS, FIRST_CHECKED_EDGE);
      $finish;
    end else begin
      $display("RESET FAIL: %0d of %0d control outputs unknown", failed, CONTROLS);
      $fatal(1);
    end
  end

endmodule
