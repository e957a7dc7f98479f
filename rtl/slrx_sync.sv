module slrx_sync #(
  parameter int WIDTH = 1
) (
  input logic clk,
  input logic rst,
  input logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_stage <= '0;
      second_stage <= '0;
    end else begin
      first_stage <= async_in;
      second_stage <= first_stage;
    end
  end

  assign sync_out = second_stage;

endmodule
