module slrx_rssi
  import slrx_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic [4:0] num_subch,
  input logic rssi_enable,

  input logic beat_add,
  input logic beat_clear,
  input logic [63:0] beat_data,
  input logic [4:0] beat_subch,
  input logic beat_final,
  input logic beat_report,
  input logic [5:0] beat_slot,

  output logic busy,
  output logic rssi_valid,
  output logic [31:0] rssi_record,
  input logic rssi_ready
);

  localparam int NUM_SUMS = 24;

  // stage 1: partial products of the four squares
  logic square_add;
  logic square_clear;
  logic [4:0] square_subch;
  logic [3:0][14:0] high_high;
  logic [3:0][15:0] high_low;
  logic [3:0][15:0] low_low;

  // stage 2: partial sums
  logic partial_add;
  logic partial_clear;
  logic [4:0] partial_subch;
  logic [16:0] sum_high_high;
  logic signed [17:0] sum_high_low;
  logic [17:0] sum_low_low;

  // stage 3: power and old sum, updated in the next cycle
  logic read_add;
  logic [4:0] read_subch;
  logic [16:0] read_power;
  logic [31:0] read_base;
  logic read_forward;

  logic read_clear;
  logic [31:0] update_result;
  logic [31:0] last_result;
  logic write_pending;
  logic [4:0] write_subch;

  logic [NUM_SUMS-1:0][31:0] sums;
  logic [NUM_SUMS-1:0] stale;

  // report control
  logic [3:0] final_pipe;
  logic [3:0] report_pipe;
  logic [5:0] report_slot;
  logic emitting;
  logic [4:0] emit_index;
  logic [1:0] emit_phase;
  logic [31:0] emit_value;
  logic [4:0] emit_exponent;

  logic power_clock;
  logic [4:0] select_index;
  logic [31:0] selected_sum;

  function automatic logic [14:0] square_high(logic [7:0] value);
    logic signed [7:0] signed_value;
    signed_value = value;
    return 15'(signed_value * signed_value);
  endfunction

  function automatic logic [15:0] product_high_low(logic [7:0] high, logic [7:0] low);
    logic signed [7:0] signed_high;
    logic signed [8:0] signed_low;
    signed_high = high;
    signed_low = {1'b0, low};
    return 16'(signed_high * signed_low);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      square_add <= 1'b0;
      square_clear <= 1'b0;
    end else begin
      square_add <= beat_add;
      square_clear <= beat_clear;
    end
  end

  // the power pipeline is clocked only while beats are in it
  slrx_clock_gate u_power_gate (
    .clk(clk),
    .enable(beat_add || beat_clear || square_add || square_clear),
    .rst(rst),
    .scan_en(scan_en),
    .gated_clk(power_clock)
  );

  always_ff @(posedge power_clock) begin
    square_subch <= beat_subch;
    for (int part = 0; part < 4; part++) begin
      high_high[part] <= square_high(beat_data[16*part+8 +: 8]);
      high_low[part] <= product_high_low(beat_data[16*part+8 +: 8], beat_data[16*part +: 8]);
      low_low[part] <= 16'(beat_data[16*part +: 8] * beat_data[16*part +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_add <= 1'b0;
      partial_clear <= 1'b0;
    end else begin
      partial_add <= square_add;
      partial_clear <= square_clear;
    end
  end

  always_ff @(posedge power_clock) begin
    partial_subch <= square_subch;
    sum_high_high <= 17'(high_high[0]) + 17'(high_high[1]) + 17'(high_high[2]) + 17'(high_high[3]);
    sum_high_low <= 18'(signed'(high_low[0])) + 18'(signed'(high_low[1])) + 18'(signed'(high_low[2])) + 18'(signed'(high_low[3]));
    sum_low_low <= 18'(low_low[0]) + 18'(low_low[1]) + 18'(low_low[2]) + 18'(low_low[3]);
  end

  // sum read, shared with the report
  assign select_index = emitting ? emit_index : partial_subch;

  always_comb begin
    selected_sum = 32'd0;
    for (int index = 0; index < NUM_SUMS; index++) begin
      if (select_index == 5'(index) && !stale[index]) begin
        selected_sum = sums[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_add <= 1'b0;
      read_clear <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      read_add <= partial_add;
      read_clear <= partial_clear;
      write_pending <= read_add;
    end
  end

  // sums are written a cycle after the update, so the two beats ahead are forwarded
  always_ff @(posedge clk) begin
    logic [32:0] power;
    power = (33'(sum_high_high) << 16) + (33'(sum_high_low) << 9) + 33'(sum_low_low);
    read_subch <= partial_subch;
    read_power <= 17'(power >> 16);
    if (partial_clear) begin
      read_base <= 32'd0;
    end else if (write_pending && write_subch == partial_subch && !read_clear) begin
      read_base <= last_result;
    end else begin
      read_base <= selected_sum;
    end
    read_forward <= read_add && read_subch == partial_subch && !partial_clear;
  end

  // stale flags stand for cleared sums
  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= '1;
    end else if (partial_clear) begin
      stale <= '1;
      if (partial_add) begin
        stale[partial_subch] <= 1'b0;
      end
    end else if (partial_add) begin
      stale[partial_subch] <= 1'b0;
    end
  end

  assign update_result = (read_forward ? last_result : read_base) + 32'(read_power);

  always_ff @(posedge clk) begin
    write_subch <= read_subch;
    if (read_add) begin
      last_result <= update_result;
    end
  end

  // one clock gate for each sum
  for (genvar index = 0; index < NUM_SUMS; index++) begin : g_sum
    logic sum_clock;

    slrx_clock_gate u_gate (
      .clk(clk),
      .enable(write_pending && write_subch == 5'(index)),
      .rst(rst),
      .scan_en(scan_en),
      .gated_clk(sum_clock)
    );

    logic [31:0] stored;

    always_ff @(posedge sum_clock) begin
      stored <= last_result;
    end

    assign sums[index] = stored;
  end

  // report once the final beat is in its sum
  always_ff @(posedge clk) begin
    if (rst) begin
      final_pipe <= 4'd0;
      report_pipe <= 4'd0;
    end else begin
      final_pipe <= {final_pipe[2:0], beat_final};
      report_pipe <= {report_pipe[2:0], beat_final && beat_report && rssi_enable && num_subch != 5'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (beat_final) begin
      report_slot <= beat_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      emitting <= 1'b0;
      emit_index <= 5'd0;
      emit_phase <= 2'd0;
      rssi_valid <= 1'b0;
    end else begin
      if (rssi_valid && rssi_ready) begin
        rssi_valid <= 1'b0;
      end
      if (report_pipe[3]) begin
        emitting <= 1'b1;
        emit_index <= 5'd0;
        emit_phase <= 2'd0;
      end else if (emitting) begin
        case (emit_phase)
          2'd0: begin
            emit_value <= selected_sum;
            emit_exponent <= 5'd0;
            emit_phase <= 2'd1;
          end
          2'd1: begin
            if (emit_value[31:12] != '0) begin
              emit_value <= emit_value >> 1;
              emit_exponent <= emit_exponent + 5'd1;
            end else begin
              emit_phase <= 2'd2;
            end
          end
          default: begin
            if (!rssi_valid || rssi_ready) begin
              rssi_valid <= 1'b1;
              rssi_record <= {RECORD_RSSI, report_slot, emit_index, emit_exponent, emit_value[11:0]};
              emit_phase <= 2'd0;
              emit_index <= emit_index + 5'd1;
              if (emit_index + 5'd1 == num_subch) begin
                emitting <= 1'b0;
              end
            end
          end
        endcase
      end
    end
  end

  assign busy = final_pipe != 4'd0 || emitting;

endmodule
