module slrx_est_loader (
  input logic clk,
  input logic rst,

  input logic flush,
  input logic fetch,
  input logic [7:0] fetch_address,
  input logic [1:0] fetch_sel_a,
  input logic [1:0] fetch_sel_b,
  input logic fetch_pscch,
  input logic fetch_half,
  input logic fetch_two_layers,
  output logic fetch_done,
  output logic idle,
  input logic pair_start,

  output logic load_req,
  output logic [7:0] load_addr,
  output logic [1:0] load_sel_a,
  output logic [1:0] load_sel_b,
  input logic load_grant,
  input logic load_valid,
  input logic [127:0] load_data_a,
  input logic [127:0] load_data_b,

  input logic write_request,
  input logic [2:0] write_entry,
  input logic [4:0] write_request_dest,
  input logic second_request,
  input logic [2:0] second_entry,
  input logic [4:0] second_request_dest,
  input logic release_buffer,

  output logic write_valid,
  output logic [4:0] write_address,
  output logic [31:0] write_data,
  output logic second_valid,
  output logic [4:0] second_address,
  output logic [31:0] second_data
);

  typedef enum logic [1:0] {
    BUFFER_EMPTY,
    BUFFER_LOADING,
    BUFFER_FULL,
    BUFFER_IN_USE
  } buffer_state_t;

  buffer_state_t state;
  logic waiting;
  logic capture;
  logic early_start;
  logic layout_pscch;
  logic layout_half;
  logic layout_two_layers;
  logic [7:0][31:0] buffer;
  logic [3:0][31:0] word_a;
  logic [3:0][31:0] word_b;
  logic [7:0][31:0] incoming;

  assign incoming = {word_b, word_a};

  // a pair may start in the cycle of the grant, because the words arrive in the
  // next cycle, before its first write
  assign capture = state == BUFFER_LOADING && load_valid && waiting;
  assign fetch_done = state == BUFFER_FULL
                      || (state == BUFFER_LOADING && !early_start && (capture || (load_req && load_grant)));
  assign idle = !load_req && !waiting;

  // entries h00, h01, h10, h11 of each word, layer 1 zero for one layer
  always_comb begin
    if (layout_pscch) begin
      word_a[0] = layout_half ? load_data_a[95:64] : load_data_a[31:0];
      word_a[2] = layout_half ? load_data_a[127:96] : load_data_a[63:32];
      word_b[0] = layout_half ? load_data_b[95:64] : load_data_b[31:0];
      word_b[2] = layout_half ? load_data_b[127:96] : load_data_b[63:32];
    end else begin
      word_a[0] = load_data_a[31:0];
      word_a[2] = load_data_a[95:64];
      word_b[0] = load_data_b[31:0];
      word_b[2] = load_data_b[95:64];
    end
    word_a[1] = layout_two_layers ? load_data_a[63:32] : 32'd0;
    word_a[3] = layout_two_layers ? load_data_a[127:96] : 32'd0;
    word_b[1] = layout_two_layers ? load_data_b[63:32] : 32'd0;
    word_b[3] = layout_two_layers ? load_data_b[127:96] : 32'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= BUFFER_EMPTY;
      waiting <= 1'b0;
      early_start <= 1'b0;
      load_req <= 1'b0;
      load_addr <= '0;
      load_sel_a <= '0;
      load_sel_b <= '0;
      layout_pscch <= 1'b0;
      layout_half <= 1'b0;
      layout_two_layers <= 1'b0;
      buffer <= '0;
    end else begin
      waiting <= load_req && load_grant;
      if (load_req && load_grant) begin
        load_req <= 1'b0;
      end
      case (state)
        BUFFER_EMPTY: begin
          if (fetch && !flush) begin
            state <= BUFFER_LOADING;
            load_req <= 1'b1;
            load_addr <= fetch_address;
            load_sel_a <= fetch_sel_a;
            load_sel_b <= fetch_sel_b;
            layout_pscch <= fetch_pscch;
            layout_half <= fetch_half;
            layout_two_layers <= fetch_two_layers && !fetch_pscch;
          end
        end
        BUFFER_LOADING: begin
          if (pair_start) begin
            early_start <= 1'b1;
          end
          if (capture) begin
            state <= pair_start || early_start ? BUFFER_IN_USE : BUFFER_FULL;
            early_start <= 1'b0;
            buffer <= incoming;
          end
        end
        BUFFER_FULL: begin
          if (pair_start) begin
            state <= BUFFER_IN_USE;
          end
        end
        // the next pair's fetch may begin in the cycle of the release
        default: begin
          if (release_buffer && fetch && !flush) begin
            state <= BUFFER_LOADING;
            load_req <= 1'b1;
            load_addr <= fetch_address;
            load_sel_a <= fetch_sel_a;
            load_sel_b <= fetch_sel_b;
            layout_pscch <= fetch_pscch;
            layout_half <= fetch_half;
            layout_two_layers <= fetch_two_layers && !fetch_pscch;
          end else if (release_buffer) begin
            state <= BUFFER_EMPTY;
          end
        end
      endcase
      // a flush drops the fetched pair, and a request still open is withdrawn
      if (flush && !early_start) begin
        load_req <= 1'b0;
        if (state != BUFFER_IN_USE) begin
          state <= BUFFER_EMPTY;
        end
      end
    end
  end

  // write port registers, the second one for the words that the duo program writes two a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      second_valid <= 1'b0;
      second_address <= '0;
      second_data <= '0;
    end else begin
      write_valid <= write_request;
      write_address <= write_request_dest;
      write_data <= capture ? incoming[write_entry] : buffer[write_entry];
      second_valid <= second_request;
      second_address <= second_request_dest;
      second_data <= capture ? incoming[second_entry] : buffer[second_entry];
    end
  end

endmodule
