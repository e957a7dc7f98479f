module slrx_est_store (
  input  logic clk,
  input  logic rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic store_write,
  input  logic [1:0] store_sel,
  input  logic [7:0] store_addr,
  input  logic [127:0] store_data,
  input  logic load_req,
  input  logic [7:0] load_addr,
  input  logic [1:0] load_sel_a,
  input  logic [1:0] load_sel_b,
  output logic load_grant,
  output logic load_valid,
  output logic [127:0] load_data_a,
  output logic [127:0] load_data_b
);

  logic [3:0] write;
  logic [3:0] read;
  logic [3:0][7:0] addr;
  logic [3:0][127:0] read_data;
  logic [3:0] valid_sel_a;
  logic [3:0] valid_sel_b;

  // the estimator write wins, the loader asks again
  assign load_grant = load_req && !(store_write && (store_sel == load_sel_a || store_sel == load_sel_b));

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write[i] = store_write && store_sel == 2'(i);
      read[i] = load_grant && (load_sel_a == 2'(i) || load_sel_b == 2'(i));
      addr[i] = write[i] ? store_addr : load_addr;
    end
  end

  slrx_sram_256x128 u_ram0 (
    .clk(clk),
    .enable(write[0] | read[0]),
    .write(write[0]),
    .addr(addr[0]),
    .write_data(store_data),
    .read_data(read_data[0])
  );

  slrx_sram_256x128 u_ram1 (
    .clk(clk),
    .enable(write[1] | read[1]),
    .write(write[1]),
    .addr(addr[1]),
    .write_data(store_data),
    .read_data(read_data[1])
  );

  slrx_sram_256x128 u_ram2 (
    .clk(clk),
    .enable(write[2] | read[2]),
    .write(write[2]),
    .addr(addr[2]),
    .write_data(store_data),
    .read_data(read_data[2])
  );

  slrx_sram_256x128 u_ram3 (
    .clk(clk),
    .enable(write[3] | read[3]),
    .write(write[3]),
    .addr(addr[3]),
    .write_data(store_data),
    .read_data(read_data[3])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= load_grant;
    end
    valid_sel_a <= 4'b0001 << load_sel_a;
    valid_sel_b <= 4'b0001 << load_sel_b;
  end

  // one-hot selects keep the read multiplexers to an and-or per bit
  always_comb begin
    load_data_a = '0;
    load_data_b = '0;
    for (int i = 0; i < 4; i++) begin
      load_data_a = load_data_a | ({128{valid_sel_a[i]}} & read_data[i]);
      load_data_b = load_data_b | ({128{valid_sel_b[i]}} & read_data[i]);
    end
  end

endmodule
