module slrx_llr_port (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic group_valid,
  input logic [3:0] group_count,
  input logic [47:0] group_llrs,
  input logic group_first,
  input logic group_last,
  input logic group_error,
  input logic [3:0] group_tag,
  input logic group_kind,
  output logic group_space,
  output logic [47:0] llr_tdata,
  output logic llr_tvalid,
  output logic llr_tlast,
  output logic [7:0] llr_tuser,
  input logic llr_tready
);

  // sixteen groups complete at most 17 beats because of the packet in progress. The space
  // flag keeps that many entries free besides the carry, and 19 entries keep it high at
  // full rate
  localparam int BUFFER_DEPTH = 19;
  localparam int SPACE_BEATS = 17;
  localparam int LEVEL_WIDTH = $clog2(BUFFER_DEPTH + 1);

  // beat as stored: last, tag, error, kind, first, eight llrs
  localparam int BEAT_WIDTH = 56;

  logic [2:0] fill;
  logic [41:0] partial;
  logic packet_first;
  logic packet_error;
  logic packet_kind;
  logic [3:0] packet_tag;

  // group placed behind the partial beat
  logic [47:0] group_masked;
  logic [95:0] group_shifted;
  logic [95:0] window;
  logic [3:0] total;

  always_comb begin
    for (int llr = 0; llr < 8; llr++) begin
      group_masked[6*llr +: 6] = (4'(llr) < group_count) ? group_llrs[6*llr +: 6] : 6'd0;
    end
  end

  assign group_shifted = {48'd0, group_masked} << (6 * fill);
  assign window = {54'd0, partial} | group_shifted;
  assign total = {1'b0, fill} + group_count;

  // beats completed by this group
  logic beat_low_valid;
  logic beat_high_valid;
  logic beat_first;
  logic beat_error;
  logic beat_kind;
  logic [3:0] beat_tag;
  logic [BEAT_WIDTH-1:0] beat_low;
  logic [BEAT_WIDTH-1:0] beat_high;

  assign beat_low_valid = group_valid & (group_last | total[3]);
  assign beat_high_valid = group_valid & group_last & (total > 4'd8);
  assign beat_first = group_first | packet_first;
  assign beat_error = (packet_error & !group_first) | group_error;
  assign beat_kind = group_first ? group_kind : packet_kind;
  assign beat_tag = group_first ? group_tag : packet_tag;
  assign beat_low = {group_last & !beat_high_valid, beat_tag, beat_error, beat_kind, beat_first, window[47:0]};
  assign beat_high = {1'b1, beat_tag, beat_error, beat_kind, 1'b0, window[95:48]};

  // packet state
  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      partial <= '0;
      packet_first <= 1'b0;
      packet_error <= 1'b0;
      packet_kind <= 1'b0;
      packet_tag <= '0;
    end else if (group_valid) begin
      if (group_last) begin
        fill <= '0;
        partial <= '0;
      end else if (total[3]) begin
        fill <= total[2:0];
        partial <= window[89:48];
      end else begin
        fill <= total[2:0];
        partial <= window[41:0];
      end
      packet_first <= beat_first & !beat_low_valid;
      packet_error <= beat_error & !group_last;
      packet_kind <= beat_kind;
      packet_tag <= beat_tag;
    end
  end

  // carry register and buffer
  // a group that fills a beat and ends its packet gives two beats, and the second waits
  // in the carry register. The packet had a cycle without a beat, so the carry is empty
  // again by then
  logic carry_valid;
  logic [BEAT_WIDTH-1:0] carry;
  logic carry_valid_next;
  logic buffer_write_valid;
  logic [BEAT_WIDTH-1:0] buffer_write_data;
  logic buffer_write_ready;
  logic buffer_write_fire;
  logic buffer_read_fire;
  logic [BEAT_WIDTH-1:0] buffer_read_data;
  logic [LEVEL_WIDTH-1:0] buffer_level;
  logic [LEVEL_WIDTH-1:0] buffer_level_next;
  logic llr_tvalid_reg;

  assign buffer_write_valid = carry_valid | beat_low_valid;
  assign buffer_write_data = carry_valid ? carry : beat_low;
  assign buffer_write_fire = buffer_write_valid & buffer_write_ready;
  assign buffer_read_fire = llr_tvalid & llr_tready;

  always_comb begin
    if (carry_valid) begin
      carry_valid_next = !buffer_write_fire | beat_low_valid;
    end else if (buffer_write_fire) begin
      carry_valid_next = beat_high_valid;
    end else begin
      carry_valid_next = beat_low_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_valid <= 1'b0;
    end else begin
      carry_valid <= carry_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (carry_valid & buffer_write_fire) begin
      carry <= beat_low;
    end else if (!carry_valid & buffer_write_fire) begin
      carry <= beat_high;
    end else if (!carry_valid) begin
      carry <= beat_low;
    end
  end

  slrx_fifo #(
    .WIDTH(BEAT_WIDTH),
    .DEPTH(BUFFER_DEPTH)
  ) u_buffer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .write_valid(buffer_write_valid),
    .write_data(buffer_write_data),
    .write_ready(buffer_write_ready),
    .read_valid(llr_tvalid_reg),
    .read_data(buffer_read_data),
    .read_ready(llr_tready),
    .level(buffer_level)
  );

  // space flag
  assign buffer_level_next = buffer_level + LEVEL_WIDTH'(buffer_write_fire) - LEVEL_WIDTH'(buffer_read_fire);

  always_ff @(posedge clk) begin
    if (rst) begin
      group_space <= 1'b0;
    end else begin
      group_space <= (buffer_level_next + LEVEL_WIDTH'(carry_valid_next)) <= LEVEL_WIDTH'(BUFFER_DEPTH - SPACE_BEATS);
    end
  end

  // stream
  assign llr_tvalid = llr_tvalid_reg & !rst;
  assign llr_tdata = buffer_read_data[47:0];
  assign llr_tlast = buffer_read_data[55];
  assign llr_tuser = {buffer_read_data[54:51], 1'b0, buffer_read_data[50:48]};

endmodule
