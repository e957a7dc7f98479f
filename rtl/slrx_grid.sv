module slrx_grid (
  input logic clk,
  input logic rst,
  // verilator lint_off UNUSEDSIGNAL
  input logic scan_en,
  // verilator lint_on UNUSEDSIGNAL

  input logic grid_write_valid,
  input logic grid_write_parity,
  input logic [10:0] grid_write_addr,
  input logic [31:0] grid_write_data0,
  input logic [31:0] grid_write_data1,

  input logic [2:0] read_req,
  input logic [2:0] read_parity,
  input logic [2:0][10:0] read_addr,
  output logic [2:0] read_grant,
  output logic [2:0] read_valid,
  output logic [2:0][31:0] read_data0,
  output logic [2:0][31:0] read_data1
);

  logic [1:0] write_hit;
  logic [1:0] ram_enable;
  logic [1:0] ram_write;
  logic [1:0][10:0] ram_addr;
  logic [1:0][38:0] ram_read_data0;
  logic [1:0][38:0] ram_read_data1;
  logic [2:0] granted_parity;

  // arbitration per parity: write, then ports 0, 1, 2
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      write_hit[q] = grid_write_valid && (grid_write_parity == q[0]);
    end
    for (int port = 0; port < 3; port++) begin
      read_grant[port] = read_req[port] && !rst && !write_hit[read_parity[port]];
      for (int other = 0; other < 2; other++) begin
        if (other < port && read_req[other] && read_parity[other] == read_parity[port]) begin
          read_grant[port] = 1'b0;
        end
      end
    end
  end

  // sram controls
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      ram_enable[q] = write_hit[q];
      ram_write[q] = write_hit[q];
      ram_addr[q] = grid_write_addr;
      for (int port = 2; port >= 0; port--) begin
        if (!write_hit[q] && read_grant[port] && read_parity[port] == q[0]) begin
          ram_enable[q] = 1'b1;
          ram_addr[q] = read_addr[port];
        end
      end
    end
  end

  slrx_sram_2048x39 u_ram0 (
    .clk(clk),
    .enable(ram_enable[0]),
    .write(ram_write[0]),
    .addr(ram_addr[0]),
    .write_data({7'd0, grid_write_data0}),
    .read_data(ram_read_data0[0])
  );

  slrx_sram_2048x39 u_ram1 (
    .clk(clk),
    .enable(ram_enable[1]),
    .write(ram_write[1]),
    .addr(ram_addr[1]),
    .write_data({7'd0, grid_write_data0}),
    .read_data(ram_read_data0[1])
  );

  slrx_sram_2048x39 u_ram2 (
    .clk(clk),
    .enable(ram_enable[0]),
    .write(ram_write[0]),
    .addr(ram_addr[0]),
    .write_data({7'd0, grid_write_data1}),
    .read_data(ram_read_data1[0])
  );

  slrx_sram_2048x39 u_ram3 (
    .clk(clk),
    .enable(ram_enable[1]),
    .write(ram_write[1]),
    .addr(ram_addr[1]),
    .write_data({7'd0, grid_write_data1}),
    .read_data(ram_read_data1[1])
  );

  // read return
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 3'd0;
      granted_parity <= 3'd0;
    end else begin
      read_valid <= read_grant;
      granted_parity <= read_parity;
    end
  end

  always_comb begin
    for (int port = 0; port < 3; port++) begin
      read_data0[port] = granted_parity[port] ? ram_read_data0[1][31:0] : ram_read_data0[0][31:0];
      read_data1[port] = granted_parity[port] ? ram_read_data1[1][31:0] : ram_read_data1[0][31:0];
    end
  end

endmodule
