`timescale 1ns / 1ps

module slrx_tb_reset_window (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic armed,
  output logic held,
  output logic held_before
);

  logic stage1 = 1'b1;
  logic stage2 = 1'b1;

  always @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
    held_before <= held;
    if (held) begin
      armed <= 1'b1;
    end
  end

  // scan mode bypasses the synchronizer, so the reset follows the input
  assign held = scan_mode ? !rst_n : !stage2;

  initial begin
    armed = 1'b0;
    held_before = 1'b0;
  end

endmodule
