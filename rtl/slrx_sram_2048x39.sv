module slrx_sram_2048x39 (
  input logic clk,
  input logic enable,
  input logic write,
  input logic [10:0] addr,
  input logic [38:0] write_data,
  output logic [38:0] read_data
);

  fakeram7_2048x39 u_macro (
    .rd_out(read_data),
    .addr_in(addr),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
