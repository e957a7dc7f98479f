module slrx_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic write_valid,
  input logic [WIDTH-1:0] write_data,
  output logic write_ready,
  output logic read_valid,
  output logic [WIDTH-1:0] read_data,
  input logic read_ready,
  output logic [$clog2(DEPTH+1)-1:0] level
);

  // one entry is the output register, the rest are storage
  localparam int ENTRIES = DEPTH - 1;
  localparam int POINTER_WIDTH = ENTRIES > 1 ? $clog2(ENTRIES) : 1;
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);
  localparam int LEVEL_WIDTH = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] storage [ENTRIES];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0] stored;
  logic [COUNT_WIDTH-1:0] stored_next;
  logic [LEVEL_WIDTH-1:0] level_next;
  logic write_fire;
  logic output_free;
  logic output_from_storage;
  logic output_from_input;
  logic to_storage;
  logic read_valid_next;
  logic write_ready_reg;

  if (DEPTH < 2) begin : g_depth_check
    $error("slrx_fifo needs a DEPTH of 2 or more");
  end

  assign write_ready = write_ready_reg & !rst;
  assign write_fire = write_valid & write_ready;
  assign output_free = !read_valid | read_ready;
  assign output_from_storage = output_free & (stored != '0);
  assign output_from_input = output_free & (stored == '0) & write_fire;
  assign to_storage = write_fire & !output_from_input;
  assign read_valid_next = output_from_storage | output_from_input | (read_valid & !read_ready);

  always_comb begin
    stored_next = stored;
    if (to_storage & !output_from_storage) begin
      stored_next = stored + 1'b1;
    end else if (!to_storage & output_from_storage) begin
      stored_next = stored - 1'b1;
    end
  end

  assign level_next = LEVEL_WIDTH'(stored_next) + LEVEL_WIDTH'(read_valid_next);

  // storage entries
  // the entry at the write pointer is also written when the word goes straight to the
  // output register, which keeps read_ready off the gate enables
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry_data;

    slrx_clock_gate u_gate (
      .clk(clk),
      .enable(write_fire & (write_pointer == POINTER_WIDTH'(entry))),
      .rst(rst),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      level <= '0;
      write_ready_reg <= 1'b1;
    end else begin
      if (to_storage) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (output_from_storage) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored_next;
      level <= level_next;
      write_ready_reg <= level_next != LEVEL_WIDTH'(DEPTH);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_data <= '0;
    end else begin
      read_valid <= read_valid_next;
      if (output_from_storage) begin
        read_data <= storage[read_pointer];
      end else if (output_from_input) begin
        read_data <= write_data;
      end
    end
  end

endmodule
