module four_state_sram #(
  parameter int WORDS = 256,
  parameter int BITS = 32
) (
  output logic [BITS-1:0] rd_out,
  input logic [$clog2(WORDS)-1:0] addr_in,
  input logic we_in,
  input logic [BITS-1:0] wd_in,
  input logic clk,
  input logic ce_in
);

  logic [BITS-1:0] memory [WORDS];

  // an unknown clock, enable, write or address gives an unknown word, and an unknown write can land in any word
  always @(posedge clk) begin
    if (clk === 1'b1 && ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      if (we_in !== 1'b0 && !$isunknown(addr_in)) begin
        memory[addr_in] <= 'x;
      end else if (we_in !== 1'b0) begin
        for (int word = 0; word < WORDS; word++) begin
          memory[word] <= 'x;
        end
      end
    end
  end

endmodule

module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input logic [10:0] addr_in,
  input logic we_in,
  input logic [38:0] wd_in,
  input logic clk,
  input logic ce_in
);

  four_state_sram #(.WORDS(2048), .BITS(39)) u_memory (.*);

endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input logic [7:0] addr_in,
  input logic we_in,
  input logic [127:0] wd_in,
  input logic clk,
  input logic ce_in
);

  four_state_sram #(.WORDS(256), .BITS(128)) u_memory (.*);

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input logic [7:0] addr_in,
  input logic we_in,
  input logic [31:0] wd_in,
  input logic clk,
  input logic ce_in
);

  four_state_sram #(.WORDS(256), .BITS(32)) u_memory (.*);

endmodule
