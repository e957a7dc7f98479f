module slrx_regfile #(
  parameter int NUM_READ = 7,
  parameter int NUM_WRITE = 5
) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic enable,

  input logic [NUM_READ-1:0] read_enable,
  input logic [NUM_READ-1:0][4:0] read_address,
  output logic [NUM_READ-1:0][31:0] read_data,

  input logic [NUM_WRITE-1:0] write_valid,
  input logic [NUM_WRITE-1:0][4:0] write_address,
  input logic [NUM_WRITE-1:0][31:0] write_data
);

  import slrx_eq_pkg::*;

  logic gated_clk;
  logic [RF_ENTRIES-1:0][31:0] storage;
  logic [NUM_READ-1:0][RF_ENTRIES-1:0] read_select;
  logic [NUM_READ-1:0][4:0] read_address_q;
  logic [NUM_READ-1:0] read_enable_q;
  logic [NUM_READ-1:0][NUM_WRITE-1:0] bypass_hit;
  logic [NUM_READ-1:0][31:0] stored_data;
  logic [NUM_READ-1:0][31:0] bypass_data;
  logic [RF_ENTRIES-1:0][NUM_WRITE-1:0] write_select;

  slrx_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // registered read addresses, kept both binary and one-hot
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_select <= '0;
      read_address_q <= '0;
      read_enable_q <= '0;
    end else begin
      for (int port = 0; port < NUM_READ; port++) begin
        read_enable_q[port] <= read_enable[port];
        read_address_q[port] <= read_address[port];
        for (int index = 0; index < RF_ENTRIES; index++) begin
          read_select[port][index] <= read_enable[port] && read_address[port] == 5'(index);
        end
      end
    end
  end

  // write decode
  always_comb begin
    for (int index = 0; index < RF_ENTRIES; index++) begin
      for (int port = 0; port < NUM_WRITE; port++) begin
        write_select[index][port] = write_valid[port] && write_address[port] == 5'(index);
      end
    end
  end

  // storage holds data only, so it has no reset
  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < RF_ENTRIES; index++) begin
      for (int port = 0; port < NUM_WRITE; port++) begin
        if (write_select[index][port]) begin
          storage[index] <= write_data[port];
        end
      end
    end
  end

  // and-or read mux with the bypass compare beside it
  always_comb begin
    for (int port = 0; port < NUM_READ; port++) begin
      stored_data[port] = '0;
      for (int index = 0; index < RF_ENTRIES; index++) begin
        stored_data[port] = stored_data[port] | ({32{read_select[port][index]}} & storage[index]);
      end
      bypass_data[port] = '0;
      for (int source = 0; source < NUM_WRITE; source++) begin
        bypass_hit[port][source] = read_enable_q[port] && write_valid[source]
                                   && write_address[source] == read_address_q[port];
        bypass_data[port] = bypass_data[port] | ({32{bypass_hit[port][source]}} & write_data[source]);
      end
      read_data[port] = (|bypass_hit[port]) ? bypass_data[port] : stored_data[port];
    end
  end

endmodule
