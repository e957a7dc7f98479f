module slrx_grid_loader
  import slrx_pkg::*;
#(
  parameter int BUFFERS = 2,
  localparam int BUFFER_WIDTH = BUFFERS > 1 ? $clog2(BUFFERS) : 1
) (
  input logic clk,
  input logic rst,

  input logic flush,
  input logic fetch,
  input logic [3:0] fetch_symbol,
  input logic [10:0] fetch_address,
  input logic [5:0] job_slot,
  input symbol_state_t [13:0] symbol_state,
  output logic fetch_done,
  output logic [BUFFER_WIDTH-1:0] fetch_buffer,
  output logic drop,
  output logic idle,
  input logic pair_start,

  output logic read_req,
  output logic read_parity,
  output logic [10:0] read_addr,
  input logic read_grant,
  input logic read_valid,
  input logic [31:0] read_data0,
  input logic [31:0] read_data1,

  input logic write_request,
  input logic [1:0] write_entry,
  input logic [4:0] write_request_dest,
  input logic [BUFFER_WIDTH-1:0] write_buffer,
  input logic release_buffer,

  output logic write_valid,
  output logic [4:0] write_address,
  output logic [31:0] write_data
);

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_CHECK,
    FETCH_READ,
    FETCH_FULL,
    FETCH_DROPPED
  } fetch_state_t;

  fetch_state_t state;
  logic [BUFFERS-1:0] buffer_busy;
  logic [BUFFER_WIDTH-1:0] free_buffer;
  logic any_free;
  logic [BUFFER_WIDTH-1:0] target;
  logic [1:0] arrived;
  logic waiting;
  logic waiting_parity;
  logic chained;
  logic [BUFFERS-1:0][3:0][31:0] buffer;
  logic [1:0] check;

  assign fetch_done = state == FETCH_FULL;
  assign fetch_buffer = target;
  assign drop = state == FETCH_DROPPED;
  assign idle = !read_req && !waiting;
  assign check = symbol_check(symbol_state[fetch_symbol], job_slot);

  always_comb begin
    any_free = 1'b0;
    free_buffer = '0;
    for (int index = BUFFERS - 1; index >= 0; index--) begin
      if (!buffer_busy[index]) begin
        any_free = 1'b1;
        free_buffer = BUFFER_WIDTH'(index);
      end
    end
  end

  // symbol check, then parity 0 and parity 1 of the pair
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= FETCH_IDLE;
      buffer_busy <= '0;
      target <= '0;
      arrived <= '0;
      waiting <= 1'b0;
      waiting_parity <= 1'b0;
      chained <= 1'b0;
      read_req <= 1'b0;
      read_parity <= 1'b0;
      read_addr <= '0;
    end else begin
      waiting <= read_req && read_grant;
      waiting_parity <= read_parity;
      if (state == FETCH_IDLE) begin
        chained <= 1'b0;
      end
      if (release_buffer) begin
        buffer_busy[write_buffer] <= 1'b0;
      end
      case (state)
        // a fetch that follows a pair start is checked here, a cycle sooner, because the next pair
        // may join the duo program. A first fetch keeps its check cycle, so that its reads stay
        // clear of the estimator's at the start of a job.
        FETCH_IDLE: begin
          if (fetch && any_free && !flush) begin
            target <= free_buffer;
            buffer_busy[free_buffer] <= 1'b1;
            if (chained && check == SYMBOL_GO) begin
              state <= FETCH_READ;
              read_req <= 1'b1;
              read_parity <= 1'b0;
              read_addr <= fetch_address;
              arrived <= '0;
            end else if (chained && check == SYMBOL_DROP) begin
              state <= FETCH_DROPPED;
            end else begin
              state <= FETCH_CHECK;
            end
          end
        end
        FETCH_CHECK: begin
          if (check == SYMBOL_GO) begin
            state <= FETCH_READ;
            read_req <= 1'b1;
            read_parity <= 1'b0;
            read_addr <= fetch_address;
            arrived <= '0;
          end else if (check == SYMBOL_DROP) begin
            state <= FETCH_DROPPED;
          end
        end
        FETCH_READ: begin
          if (read_req && read_grant) begin
            if (read_parity) begin
              read_req <= 1'b0;
            end else begin
              read_parity <= 1'b1;
            end
          end
          if (read_valid && waiting) begin
            arrived[waiting_parity] <= 1'b1;
            if (arrived[!waiting_parity]) begin
              state <= FETCH_FULL;
            end
          end
        end
        FETCH_FULL: begin
          if (pair_start) begin
            state <= FETCH_IDLE;
            chained <= 1'b1;
          end
        end
        default: begin
        end
      endcase
      if (flush) begin
        read_req <= 1'b0;
        if (state != FETCH_IDLE) begin
          state <= FETCH_IDLE;
          buffer_busy[target] <= 1'b0;
        end
      end
    end
  end

  // sample buffers, y0 of both antennas from parity 0 and y1 from parity 1
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer <= '0;
    end else if (read_valid && waiting && state == FETCH_READ) begin
      buffer[target][2 * waiting_parity] <= read_data0;
      buffer[target][2 * waiting_parity + 1] <= read_data1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_valid <= write_request;
      write_address <= write_request_dest;
      write_data <= buffer[write_buffer][write_entry];
    end
  end

endmodule
