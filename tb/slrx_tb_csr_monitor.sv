`timescale 1ns / 1ps

module slrx_tb_csr_monitor (
  input  logic        cfg_clk,
  input  logic        armed,
  input  logic        held,
  input  logic        csr_req,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata,
  output int          errors
);

  logic taken = 1'b0;
  int failures = 0;

  function automatic void fail(input string reason);
    failures++;
    if (failures <= 10) begin
      $display("BENCH FAIL: %s", reason);
    end
  endfunction

  initial begin
    errors = 0;
  end

  always @(posedge cfg_clk) begin
    if (armed) begin
      if (csr_ack !== 1'b0 && csr_ack !== 1'b1) begin
        fail("csr_ack is unknown");
      end
      // no acknowledge is due for a request taken at the edge where the reset asserts
      if (held && csr_ack) begin
        fail("csr_ack high while the configuration domain is in reset");
      end else if (csr_ack && !taken) begin
        fail("csr_ack without a request taken in the cycle before");
      end else if (!csr_ack && taken && !held) begin
        fail("csr_ack missing in the cycle after a request");
      end
      if (!csr_ack && csr_rdata != 32'd0) begin
        fail($sformatf("csr_rdata is 0x%08x while csr_ack is low", csr_rdata));
      end
    end

    taken = csr_req && !csr_ack && !held;
    errors <= failures;
  end

endmodule
