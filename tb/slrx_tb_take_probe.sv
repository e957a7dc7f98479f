`timescale 1ns / 1ps

module slrx_tb_take_probe (
  input logic clk,
  input logic dec_valid,
  input logic dec_ready,
  input logic core_config_take
);

  initial begin
    slrx_tb_take_pkg::probe_built = 1'b1;
  end

  always @(posedge clk) begin
    if (dec_valid && dec_ready && core_config_take) begin
      slrx_tb_take_pkg::coincidences++;
    end
  end

endmodule

// the take is internal, so the probe is bound into the control unit. The sign-off bench
// must not reach inside the design and runs on netlists, so only make bench adds this file
bind slrx_control slrx_tb_take_probe u_take_probe (
  .clk              (clk),
  .dec_valid        (dec_valid),
  .dec_ready        (dec_ready),
  .core_config_take (core_config_take)
);
