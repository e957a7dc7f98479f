module slrx_config
  import slrx_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic cfg_clk,
  input logic cfg_rst,
  input logic scan_en,

  input logic csr_req,
  input logic csr_we,
  input logic [7:0] csr_addr,
  input logic [31:0] csr_wdata,
  output logic csr_ack,
  output logic [31:0] csr_rdata,

  output config_t core_config,
  output logic core_config_valid,
  output logic core_config_take,
  input logic core_idle,

  input logic event_drop_job,
  input logic event_zero_det,
  input logic event_symbol_error,
  input logic event_drop_record
);

  config_t offered;
  logic offer_toggle;
  logic offer_seen;
  logic taken_toggle;
  logic taken_seen;
  logic need;
  logic need_seen;
  logic [31:0] status_word;
  logic status_toggle;
  logic status_seen;
  logic ack_toggle;
  logic ack_seen;
  logic core_reset_seen;
  logic config_reset_seen;

  // the configuration domain has no clock gate, so scan_en is not used here
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // configuration side
  slrx_config_bank u_bank (
    .cfg_clk(cfg_clk),
    .cfg_rst(cfg_rst),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .offered(offered),
    .offer_toggle(offer_toggle),
    .taken_seen(taken_seen),
    .need_seen(need_seen),
    .status_word(status_word),
    .status_seen(status_seen),
    .ack_toggle(ack_toggle),
    .core_reset_seen(core_reset_seen)
  );

  // core side
  slrx_config_core u_core (
    .clk(clk),
    .rst(rst),
    .offered(offered),
    .offer_seen(offer_seen),
    .taken_toggle(taken_toggle),
    .need(need),
    .config_reset_seen(config_reset_seen),
    .core_idle(core_idle),
    .core_config(core_config),
    .core_config_valid(core_config_valid),
    .core_config_take(core_config_take),
    .event_drop_job(event_drop_job),
    .event_zero_det(event_zero_det),
    .event_symbol_error(event_symbol_error),
    .event_drop_record(event_drop_record),
    .status_word(status_word),
    .status_toggle(status_toggle),
    .ack_seen(ack_seen)
  );

  // core to configuration
  slrx_sync u_taken_sync (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .async_in(taken_toggle),
    .sync_out(taken_seen)
  );

  slrx_sync u_need_sync (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .async_in(need),
    .sync_out(need_seen)
  );

  slrx_sync u_status_sync (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .async_in(status_toggle),
    .sync_out(status_seen)
  );

  slrx_sync u_core_reset_sync (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .async_in(rst),
    .sync_out(core_reset_seen)
  );

  // configuration to core
  // these are not reset by the core, so a core reset never shows a stale toggle or hides a configuration reset
  slrx_sync u_offer_sync (
    .clk(clk),
    .rst(1'b0),
    .async_in(offer_toggle),
    .sync_out(offer_seen)
  );

  slrx_sync u_ack_sync (
    .clk(clk),
    .rst(1'b0),
    .async_in(ack_toggle),
    .sync_out(ack_seen)
  );

  slrx_sync u_config_reset_sync (
    .clk(clk),
    .rst(1'b0),
    .async_in(cfg_rst),
    .sync_out(config_reset_seen)
  );

endmodule
