module slrx_reset_sync (
  input logic clk,
  input logic reset_n,
  input logic scan_mode,
  output logic rst
);

  // the raw reset is sampled as data, so assertion and release both take two edges
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= reset_n;
    second_stage <= first_stage;
  end

  // scan mode hands the reset to the tester directly
  assign rst = scan_mode ? !reset_n : !second_stage;

endmodule
