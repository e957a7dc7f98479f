module slrx_sensing (
  input logic clk,
  input logic rst,
  // verilator lint_off UNUSEDSIGNAL
  input logic scan_en,
  // verilator lint_on UNUSEDSIGNAL

  input logic rsrp_valid,
  input logic [31:0] rsrp_record,
  output logic rsrp_ready,
  input logic rssi_valid,
  input logic [31:0] rssi_record,
  output logic rssi_ready,
  input logic psfch_valid,
  input logic [31:0] psfch_record,
  output logic psfch_ready,

  output logic [31:0] rec_tdata,
  output logic rec_tvalid,
  input logic rec_tready,
  output logic event_drop_record
);

  localparam int SOURCES = 3;
  localparam int OUTPUT_DEPTH = 3;

  // source holding registers, index 0 rsrp, 1 rssi, 2 psfch
  logic [SOURCES-1:0] hold_valid;
  logic [SOURCES-1:0][31:0] hold_record;
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0][31:0] source_record;
  logic [SOURCES-1:0] source_ready;
  logic [SOURCES-1:0] selected;
  logic [31:0] selected_record;

  // ring pointers count records written, read from the sram and sent
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [8:0] sent_pointer;
  logic ring_full;
  logic ring_write;
  logic ring_read;
  logic [31:0] ring_read_data;

  // output buffer, entry 0 drives the port
  logic [OUTPUT_DEPTH-1:0][31:0] output_record;
  logic [1:0] output_count;
  logic read_pending;
  logic send;

  assign source_valid = {psfch_valid, rssi_valid, rsrp_valid};
  assign source_record = {psfch_record, rssi_record, rsrp_record};
  assign {psfch_ready, rssi_ready, rsrp_ready} = source_ready;

  // fixed priority among the held records
  always_comb begin
    selected = '0;
    selected_record = hold_record[0];
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (hold_valid[source]) begin
        selected = '0;
        selected[source] = 1'b1;
        selected_record = hold_record[source];
      end
    end
  end

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      source_ready[source] = !rst && (!hold_valid[source] || selected[source]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= '0;
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        if (source_valid[source] && source_ready[source]) begin
          hold_valid[source] <= 1'b1;
          hold_record[source] <= source_record[source];
        end else if (selected[source]) begin
          hold_valid[source] <= 1'b0;
        end
      end
    end
  end

  // ring access, a write before a read
  assign ring_full = write_pointer[8] != sent_pointer[8] && write_pointer[7:0] == sent_pointer[7:0];
  assign ring_write = hold_valid != '0 && !ring_full;
  assign ring_read = !ring_write && read_pointer != write_pointer && {1'b0, output_count} + {2'd0, read_pending} < 3'(OUTPUT_DEPTH);

  slrx_sram_256x32 u_ring (
    .clk(clk),
    .enable(ring_write || ring_read),
    .write(ring_write),
    .addr(ring_write ? write_pointer[7:0] : read_pointer[7:0]),
    .write_data(selected_record),
    .read_data(ring_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      sent_pointer <= 9'd0;
      read_pending <= 1'b0;
      event_drop_record <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {8'd0, ring_write};
      read_pointer <= read_pointer + {8'd0, ring_read};
      sent_pointer <= sent_pointer + {8'd0, send};
      read_pending <= ring_read;
      event_drop_record <= hold_valid != '0 && ring_full;
    end
  end

  // output buffer
  assign send = rec_tvalid && rec_tready;
  assign rec_tvalid = output_count != 2'd0 && !rst;
  assign rec_tdata = output_record[0];

  always_ff @(posedge clk) begin
    logic [1:0] fill;
    if (rst) begin
      output_count <= 2'd0;
    end else begin
      output_count <= output_count + {1'b0, read_pending} - {1'b0, send};
    end
    fill = output_count - {1'b0, send};
    for (int entry = 0; entry < OUTPUT_DEPTH; entry++) begin
      if (read_pending && fill == 2'(entry)) begin
        output_record[entry] <= ring_read_data;
      end else if (send && entry < OUTPUT_DEPTH - 1) begin
        output_record[entry] <= output_record[entry + 1];
      end
    end
  end

endmodule
