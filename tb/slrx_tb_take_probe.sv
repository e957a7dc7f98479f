`timescale 1ns / 1ps

module slrx_tb_take_probe (
  input logic clk,
  input logic dec_valid,
  input logic dec_ready,
  input logic core_config_take,
  input logic grid_write_valid,
  input logic grid_write_parity,
  input logic [10:0] grid_write_addr
);

  localparam int WORDS_PER_SYMBOL = 144;

  int written [14];
  int last_position = -1;
  logic watched_seen = 1'b0;
  logic watched_left = 1'b0;

  initial begin
    slrx_tb_take_pkg::probe_built = 1'b1;
    for (int position = 0; position < 14; position++) begin
      written[position] = 0;
    end
  end

  always @(posedge clk) begin
    if (dec_valid && dec_ready && core_config_take) begin
      slrx_tb_take_pkg::coincidences++;
    end
  end

  // beats written of each symbol position, from the grid address and parity
  always @(posedge clk) begin
    int position;
    int beats;

    if (!slrx_tb_take_pkg::watch_armed) begin
      watched_seen = 1'b0;
      watched_left = 1'b0;
    end

    if (grid_write_valid) begin
      position = int'(grid_write_addr) / WORDS_PER_SYMBOL;
      written[position] = 2 * (int'(grid_write_addr) % WORDS_PER_SYMBOL) + int'(grid_write_parity) + 1;
      if (slrx_tb_take_pkg::watch_armed) begin
        if (position == slrx_tb_take_pkg::watch_symbol) begin
          watched_seen = 1'b1;
        end else if (watched_seen) begin
          watched_left = 1'b1;
        end
      end
      last_position = position;
    end

    // a write in the cycle of the take is made under the old configuration
    if (core_config_take && slrx_tb_take_pkg::watch_armed) begin
      if (watched_left) begin
        beats = slrx_tb_take_pkg::TAKE_OUTSIDE;
      end else if (last_position == slrx_tb_take_pkg::watch_symbol) begin
        beats = written[last_position];
      end else begin
        beats = 0;
      end
      slrx_tb_take_pkg::take_beats[slrx_tb_take_pkg::watch_entry] = beats;
      slrx_tb_take_pkg::watch_armed = 1'b0;
      $display("bench: configuration take %0d after %0d beats of symbol %0d", slrx_tb_take_pkg::watch_entry, beats,
               slrx_tb_take_pkg::watch_symbol);
    end
  end

endmodule

// the take is internal, so the probe is bound into the top level. The sign-off bench
// must not reach inside the design and runs on netlists, so only make bench adds this file
bind slrx slrx_tb_take_probe u_take_probe (
  .clk               (clk),
  .dec_valid         (dec_valid),
  .dec_ready         (dec_ready),
  .core_config_take  (core_config_take),
  .grid_write_valid  (grid_write_valid),
  .grid_write_parity (grid_write_parity),
  .grid_write_addr   (grid_write_addr)
);
