module slrx
  import slrx_pkg::*;
#(
  parameter int NUM_CMAC = 2
) (
  input logic clk,
  input logic rst_n,
  input logic cfg_clk,
  input logic cfg_rst_n,

  input logic [63:0] smp_tdata,
  input logic smp_tvalid,
  input logic smp_tlast,
  input logic [9:0] smp_tuser,
  output logic smp_tready,

  input logic [63:0] dec_data,
  input logic dec_valid,
  output logic dec_ready,

  output logic [47:0] llr_tdata,
  output logic llr_tvalid,
  output logic llr_tlast,
  output logic [7:0] llr_tuser,
  input logic llr_tready,

  output logic [31:0] rec_tdata,
  output logic rec_tvalid,
  input logic rec_tready,

  input logic csr_req,
  input logic csr_we,
  input logic [7:0] csr_addr,
  input logic [31:0] csr_wdata,
  output logic csr_ack,
  output logic [31:0] csr_rdata,

  input logic scan_en,
  input logic scan_mode,
  input logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic rst;
  logic cfg_rst;

  slrx_reset_sync u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .scan_mode(scan_mode),
    .rst(rst)
  );

  slrx_reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .reset_n(cfg_rst_n),
    .scan_mode(scan_mode),
    .rst(cfg_rst)
  );

  // scan chains are stitched by the flow
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // configuration
  config_t core_config;
  logic core_config_valid;
  logic core_config_take;
  logic core_idle;
  logic event_drop_job;
  logic event_zero_det;
  logic event_symbol_error;
  logic event_drop_record;

  // ingest to grid and readers
  logic grid_write_valid;
  logic grid_write_parity;
  logic [10:0] grid_write_addr;
  logic [31:0] grid_write_data0;
  logic [31:0] grid_write_data1;
  symbol_state_t [13:0] symbol_state;
  logic symbol_done;
  logic [3:0] symbol_done_number;
  logic [5:0] symbol_done_slot;

  // grid read ports: 0 grid loader, 1 estimator, 2 psfch detector
  logic [2:0] read_req;
  logic [2:0] read_parity;
  logic [2:0][10:0] read_addr;
  logic [2:0] read_grant;
  logic [2:0] read_valid;
  logic [2:0][31:0] read_data0;
  logic [2:0][31:0] read_data1;

  // jobs
  job_t job;
  logic job_start;
  logic job_abort;
  logic est_busy;
  logic est_done;
  logic est_drop;
  logic eq_done;
  logic eq_drop;
  logic [7:0] estimate_progress;

  // estimate store
  logic store_write;
  logic [1:0] store_sel;
  logic [7:0] store_addr;
  logic [127:0] store_data;
  logic load_req;
  logic [7:0] load_addr;
  logic [1:0] load_sel_a;
  logic [1:0] load_sel_b;
  logic load_grant;
  logic load_valid;
  logic [127:0] load_data_a;
  logic [127:0] load_data_b;

  // llr groups
  logic group_valid;
  logic [3:0] group_count;
  logic [47:0] group_llrs;
  logic group_first;
  logic group_last;
  logic group_error;
  logic [3:0] group_tag;
  logic group_kind;
  logic group_space;

  // records
  logic rsrp_valid;
  logic [31:0] rsrp_record;
  logic rsrp_ready;
  logic rssi_valid;
  logic [31:0] rssi_record;
  logic rssi_ready;
  logic psfch_valid;
  logic [31:0] psfch_record;
  logic psfch_ready;

  slrx_config u_config (
    .clk(clk),
    .rst(rst),
    .cfg_clk(cfg_clk),
    .cfg_rst(cfg_rst),
    .scan_en(scan_en),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .core_config(core_config),
    .core_config_valid(core_config_valid),
    .core_config_take(core_config_take),
    .core_idle(core_idle),
    .event_drop_job(event_drop_job),
    .event_zero_det(event_zero_det),
    .event_symbol_error(event_symbol_error),
    .event_drop_record(event_drop_record)
  );

  slrx_ingest u_ingest (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_config(core_config),
    .smp_tdata(smp_tdata),
    .smp_tvalid(smp_tvalid),
    .smp_tlast(smp_tlast),
    .smp_tuser(smp_tuser),
    .smp_tready(smp_tready),
    .grid_write_valid(grid_write_valid),
    .grid_write_parity(grid_write_parity),
    .grid_write_addr(grid_write_addr),
    .grid_write_data0(grid_write_data0),
    .grid_write_data1(grid_write_data1),
    .symbol_state(symbol_state),
    .symbol_done(symbol_done),
    .symbol_done_number(symbol_done_number),
    .symbol_done_slot(symbol_done_slot),
    .event_symbol_error(event_symbol_error),
    .rssi_valid(rssi_valid),
    .rssi_record(rssi_record),
    .rssi_ready(rssi_ready)
  );

  slrx_grid u_grid (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .grid_write_valid(grid_write_valid),
    .grid_write_parity(grid_write_parity),
    .grid_write_addr(grid_write_addr),
    .grid_write_data0(grid_write_data0),
    .grid_write_data1(grid_write_data1),
    .read_req(read_req),
    .read_parity(read_parity),
    .read_addr(read_addr),
    .read_grant(read_grant),
    .read_valid(read_valid),
    .read_data0(read_data0),
    .read_data1(read_data1)
  );

  slrx_control u_control (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_config(core_config),
    .core_config_valid(core_config_valid),
    .core_idle(core_idle),
    .core_config_take(core_config_take),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .symbol_done(symbol_done),
    .symbol_done_number(symbol_done_number),
    .symbol_done_slot(symbol_done_slot),
    .job(job),
    .job_start(job_start),
    .job_abort(job_abort),
    .est_busy(est_busy),
    .est_done(est_done),
    .est_drop(est_drop),
    .eq_done(eq_done),
    .eq_drop(eq_drop),
    .event_drop_job(event_drop_job)
  );

  slrx_estimator u_estimator (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_config(core_config),
    .job(job),
    .job_start(job_start),
    .job_abort(job_abort),
    .est_busy(est_busy),
    .est_done(est_done),
    .est_drop(est_drop),
    .symbol_state(symbol_state),
    .read_req(read_req[1]),
    .read_parity(read_parity[1]),
    .read_addr(read_addr[1]),
    .read_grant(read_grant[1]),
    .read_valid(read_valid[1]),
    .read_data0(read_data0[1]),
    .read_data1(read_data1[1]),
    .store_write(store_write),
    .store_sel(store_sel),
    .store_addr(store_addr),
    .store_data(store_data),
    .estimate_progress(estimate_progress),
    .rsrp_valid(rsrp_valid),
    .rsrp_record(rsrp_record),
    .rsrp_ready(rsrp_ready)
  );

  slrx_est_store u_est_store (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .store_write(store_write),
    .store_sel(store_sel),
    .store_addr(store_addr),
    .store_data(store_data),
    .load_req(load_req),
    .load_addr(load_addr),
    .load_sel_a(load_sel_a),
    .load_sel_b(load_sel_b),
    .load_grant(load_grant),
    .load_valid(load_valid),
    .load_data_a(load_data_a),
    .load_data_b(load_data_b)
  );

  slrx_eq_core #(
    .NUM_CMAC(NUM_CMAC)
  ) u_eq_core (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_config(core_config),
    .job(job),
    .job_start(job_start),
    .job_abort(job_abort),
    .eq_done(eq_done),
    .eq_drop(eq_drop),
    .symbol_state(symbol_state),
    .estimate_progress(estimate_progress),
    .est_done(est_done),
    .load_req(load_req),
    .load_addr(load_addr),
    .load_sel_a(load_sel_a),
    .load_sel_b(load_sel_b),
    .load_grant(load_grant),
    .load_valid(load_valid),
    .load_data_a(load_data_a),
    .load_data_b(load_data_b),
    .read_req(read_req[0]),
    .read_parity(read_parity[0]),
    .read_addr(read_addr[0]),
    .read_grant(read_grant[0]),
    .read_valid(read_valid[0]),
    .read_data0(read_data0[0]),
    .read_data1(read_data1[0]),
    .group_valid(group_valid),
    .group_count(group_count),
    .group_llrs(group_llrs),
    .group_first(group_first),
    .group_last(group_last),
    .group_error(group_error),
    .group_tag(group_tag),
    .group_kind(group_kind),
    .group_space(group_space),
    .event_zero_det(event_zero_det)
  );

  slrx_llr_port u_llr_port (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_valid(group_valid),
    .group_count(group_count),
    .group_llrs(group_llrs),
    .group_first(group_first),
    .group_last(group_last),
    .group_error(group_error),
    .group_tag(group_tag),
    .group_kind(group_kind),
    .group_space(group_space),
    .llr_tdata(llr_tdata),
    .llr_tvalid(llr_tvalid),
    .llr_tlast(llr_tlast),
    .llr_tuser(llr_tuser),
    .llr_tready(llr_tready)
  );

  slrx_psfch u_psfch (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_config(core_config),
    .symbol_done(symbol_done),
    .symbol_done_number(symbol_done_number),
    .symbol_done_slot(symbol_done_slot),
    .read_req(read_req[2]),
    .read_parity(read_parity[2]),
    .read_addr(read_addr[2]),
    .read_grant(read_grant[2]),
    .read_valid(read_valid[2]),
    .read_data0(read_data0[2]),
    .read_data1(read_data1[2]),
    .psfch_valid(psfch_valid),
    .psfch_record(psfch_record),
    .psfch_ready(psfch_ready)
  );

  slrx_sensing u_sensing (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rsrp_valid(rsrp_valid),
    .rsrp_record(rsrp_record),
    .rsrp_ready(rsrp_ready),
    .rssi_valid(rssi_valid),
    .rssi_record(rssi_record),
    .rssi_ready(rssi_ready),
    .psfch_valid(psfch_valid),
    .psfch_record(psfch_record),
    .psfch_ready(psfch_ready),
    .rec_tdata(rec_tdata),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .event_drop_record(event_drop_record)
  );

endmodule
