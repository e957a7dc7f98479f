module slrx_clock_gate (
  input logic clk,
  input logic enable,
  input logic rst,
  input logic scan_en,
  output logic gated_clk
);

  // the gate stays open through reset so that registers behind it see the reset edges
  logic open;

  assign open = enable | rst;

  ICGx1_ASAP7_75t_L u_icg (
    .GCLK(gated_clk),
    .ENA(open),
    .SE(scan_en),
    .CLK(clk)
  );

endmodule
