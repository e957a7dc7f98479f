module slrx_config_bank
  import slrx_pkg::*;
(
  input logic cfg_clk,
  input logic cfg_rst,

  input logic csr_req,
  input logic csr_we,
  input logic [7:0] csr_addr,
  input logic [31:0] csr_wdata,
  output logic csr_ack,
  output logic [31:0] csr_rdata,

  output config_t offered,
  output logic offer_toggle,
  input logic taken_seen,
  input logic need_seen,

  input logic [31:0] status_word,
  input logic status_seen,
  output logic ack_toggle,

  input logic core_reset_seen
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_POOL = 8'h01;
  localparam logic [7:0] ADDR_PSCCH_ID = 8'h02;
  localparam logic [7:0] ADDR_NOISE_VAR = 8'h03;
  localparam logic [7:0] ADDR_LLR_SCALE = 8'h04;
  localparam logic [7:0] ADDR_PSFCH_CONFIG = 8'h05;
  localparam logic [7:0] ADDR_PSFCH_RB = 8'h06;
  localparam logic [7:0] ADDR_SENSING = 8'h07;
  localparam logic [7:0] ADDR_DROPPED_JOBS = 8'h10;
  localparam logic [7:0] ADDR_ZERO_DET_PAIRS = 8'h11;
  localparam logic [7:0] ADDR_SYMBOL_ERRORS = 8'h12;
  localparam logic [7:0] ADDR_DROPPED_RECORDS = 8'h13;
  localparam logic [7:0] ADDR_STATUS = 8'h14;
  localparam logic [31:0] ID_VALUE = 32'h534C5258;
  localparam int NUM_COUNTERS = 4;

  config_t bank;
  logic ack;
  logic [31:0] read_data;
  logic request;
  logic bank_write;
  logic pending;
  logic offered_write;
  logic offer_free;
  logic offer_free_hold;
  logic make_offer;
  logic status_new;
  logic config_pending;
  logic [NUM_COUNTERS-1:0][15:0] counter;
  logic [NUM_COUNTERS-1:0] counter_write;

  // request and acknowledge
  assign request = csr_req && !ack && !cfg_rst;
  assign csr_ack = ack && !cfg_rst;
  assign csr_rdata = csr_ack ? read_data : '0;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      ack <= 1'b0;
    end else begin
      ack <= request;
    end
  end

  // register bank
  assign bank_write = request && csr_we && csr_addr >= ADDR_POOL && csr_addr <= ADDR_SENSING;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      bank <= '0;
    end else if (request && csr_we) begin
      case (csr_addr)
        ADDR_POOL: begin
          bank.subch_size <= csr_wdata[4:0];
          bank.num_subch <= csr_wdata[9:5];
          bank.pscch_rbs <= csr_wdata[14:10];
          bank.pscch_symbols <= csr_wdata[16];
          bank.pscch_enable <= csr_wdata[17];
        end
        ADDR_PSCCH_ID: begin
          bank.pscch_id <= csr_wdata[15:0];
        end
        ADDR_NOISE_VAR: begin
          bank.nv_mant <= csr_wdata[14:0];
          bank.nv_shift <= csr_wdata[19:16];
        end
        ADDR_LLR_SCALE: begin
          bank.llr_shift <= csr_wdata[3:0];
        end
        ADDR_PSFCH_CONFIG: begin
          bank.psfch_period <= csr_wdata[1:0];
          bank.psfch_threshold <= csr_wdata[31:16];
        end
        ADDR_PSFCH_RB: begin
          bank.psfch_rb <= csr_wdata[23:0];
        end
        ADDR_SENSING: begin
          bank.rssi_enable <= csr_wdata[0];
          bank.rsrp_enable <= csr_wdata[1];
        end
        default: begin
        end
      endcase
    end
  end

  // offer to the core
  // an offer waits for two free cycles because taken and need cross apart and can arrive a cycle apart
  assign offer_free = offer_toggle == taken_seen;
  assign make_offer = offer_free && offer_free_hold && (pending || need_seen);

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      offer_toggle <= 1'b0;
      offer_free_hold <= 1'b0;
      pending <= 1'b0;
      offered_write <= 1'b0;
    end else begin
      offer_free_hold <= offer_free;
      if (make_offer) begin
        offer_toggle <= !offer_toggle;
      end
      if (bank_write) begin
        pending <= 1'b1;
      end else if (make_offer) begin
        pending <= 1'b0;
      end
      if (make_offer) begin
        offered_write <= pending || offered_write;
      end else if (offer_free && offer_free_hold && !need_seen) begin
        offered_write <= 1'b0;
      end
    end
  end

  // offered registers are loaded only by an offer and have no reset, so a reset never changes them under a core copy
  always_ff @(posedge cfg_clk) begin
    if (make_offer) begin
      offered <= bank;
    end
  end

  assign config_pending = pending || offered_write;

  // status words from the core
  assign status_new = status_seen != ack_toggle;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      ack_toggle <= 1'b0;
    end else if (status_new) begin
      ack_toggle <= status_seen;
    end
  end

  // counters
  always_comb begin
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      counter_write[i] = request && csr_we && csr_addr == ADDR_DROPPED_JOBS + 8'(i);
    end
  end

  always_ff @(posedge cfg_clk) begin
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      if (cfg_rst) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= (counter_write[i] ? 16'd0 : counter[i]) + (status_new ? {8'd0, status_word[i*8 +: 8]} : 16'd0);
      end
    end
  end

  // read data
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst || !request || csr_we) begin
      read_data <= '0;
    end else begin
      case (csr_addr)
        ADDR_ID: read_data <= ID_VALUE;
        ADDR_POOL: read_data <= {14'd0, bank.pscch_enable, bank.pscch_symbols, 1'b0, bank.pscch_rbs, bank.num_subch, bank.subch_size};
        ADDR_PSCCH_ID: read_data <= {16'd0, bank.pscch_id};
        ADDR_NOISE_VAR: read_data <= {12'd0, bank.nv_shift, 1'b0, bank.nv_mant};
        ADDR_LLR_SCALE: read_data <= {28'd0, bank.llr_shift};
        ADDR_PSFCH_CONFIG: read_data <= {bank.psfch_threshold, 14'd0, bank.psfch_period};
        ADDR_PSFCH_RB: read_data <= {8'd0, bank.psfch_rb};
        ADDR_SENSING: read_data <= {30'd0, bank.rsrp_enable, bank.rssi_enable};
        ADDR_DROPPED_JOBS: read_data <= {16'd0, counter[0]};
        ADDR_ZERO_DET_PAIRS: read_data <= {16'd0, counter[1]};
        ADDR_SYMBOL_ERRORS: read_data <= {16'd0, counter[2]};
        ADDR_DROPPED_RECORDS: read_data <= {16'd0, counter[3]};
        ADDR_STATUS: read_data <= {30'd0, core_reset_seen, config_pending};
        default: read_data <= '0;
      endcase
    end
  end

endmodule
