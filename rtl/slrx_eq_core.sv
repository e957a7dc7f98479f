module slrx_eq_core
  import slrx_pkg::*;
  import slrx_eq_pkg::*;
  import slrx_eq_program_pkg::*;
#(
  parameter int NUM_CMAC = 2
) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input config_t core_config,

  input job_t job,
  input logic job_start,
  input logic job_abort,
  output logic eq_done,
  output logic eq_drop,

  input symbol_state_t [13:0] symbol_state,
  input logic [7:0] estimate_progress,
  input logic est_done,

  output logic load_req,
  output logic [7:0] load_addr,
  output logic [1:0] load_sel_a,
  output logic [1:0] load_sel_b,
  input logic load_grant,
  input logic load_valid,
  input logic [127:0] load_data_a,
  input logic [127:0] load_data_b,

  output logic read_req,
  output logic read_parity,
  output logic [10:0] read_addr,
  input logic read_grant,
  input logic read_valid,
  input logic [31:0] read_data0,
  input logic [31:0] read_data1,

  output logic group_valid,
  output logic [3:0] group_count,
  output logic [47:0] group_llrs,
  output logic group_first,
  output logic group_last,
  output logic group_error,
  output logic [3:0] group_tag,
  output logic group_kind,
  input logic group_space,

  output logic event_zero_det
);

  localparam int NUM_READ = 2 * NUM_CMAC + 3;
  localparam int NUM_WRITE = NUM_CMAC + 3;
  localparam int READ_RECIP = 2 * NUM_CMAC;
  localparam int READ_X = 2 * NUM_CMAC + 1;
  localparam int READ_D = 2 * NUM_CMAC + 2;
  localparam int WRITE_RECIP = NUM_CMAC;
  localparam int WRITE_ESTIMATE = NUM_CMAC + 1;
  localparam int WRITE_SAMPLE = NUM_CMAC + 2;
  localparam int SAMPLE_BUFFERS = program_sample_buffers(NUM_CMAC);
  localparam int BUFFER_WIDTH = SAMPLE_BUFFERS > 1 ? $clog2(SAMPLE_BUFFERS) : 1;

  logic active;
  logic [30:0] sigma2;
  logic [14:0] nv_mant;
  logic [3:0] nv_shift;
  logic [3:0] llr_shift;

  logic [NUM_READ-1:0] read_enable;
  logic [NUM_READ-1:0][4:0] read_address;
  logic [NUM_READ-1:0][31:0] rf_read_data;
  logic [NUM_WRITE-1:0] write_valid;
  logic [NUM_WRITE-1:0][4:0] write_address;
  logic [NUM_WRITE-1:0][31:0] write_data;

  logic [NUM_CMAC-1:0] cmac_valid;
  logic [NUM_CMAC-1:0][2:0] cmac_mode;
  logic [NUM_CMAC-1:0] cmac_negate;
  logic [NUM_CMAC-1:0] cmac_start;
  logic [NUM_CMAC-1:0] cmac_last;
  logic [NUM_CMAC-1:0] cmac_use_immediate;
  logic [NUM_CMAC-1:0][15:0] cmac_immediate;
  logic [NUM_CMAC-1:0][4:0] cmac_dest;
  logic [NUM_CMAC-1:0][2:0] cmac_slot;
  logic [NUM_CMAC-1:0] cmac_e_update;
  logic [NUM_CMAC-1:0] cmac_normalize;
  logic [NUM_CMAC-1:0] cmac_single_constant;
  logic [NUM_CMAC-1:0] cmac_result_normalize;
  logic [NUM_CMAC-1:0][4:0] cmac_result_sd;
  logic [NUM_CMAC-1:0][6:0] cmac_shift;
  logic [NUM_CMAC-1:0] cmac_result_valid;
  logic [NUM_CMAC-1:0][4:0] cmac_result_dest;
  logic [NUM_CMAC-1:0][31:0] cmac_result_data;
  logic [NUM_CMAC-1:0][2:0] cmac_result_slot;
  logic [NUM_CMAC-1:0] cmac_result_e_update;

  logic recip_valid;
  logic [4:0] recip_dest;
  logic [1:0] recip_kind;
  logic [2:0] recip_slot;
  logic recip_result_valid;
  logic [4:0] recip_result_dest;
  logic [31:0] recip_result_data;
  logic [3:0] recip_result_shift;
  logic recip_result_nonpositive;
  logic [1:0] recip_result_kind;
  logic [2:0] recip_result_slot;

  logic estimate_valid;
  logic [2:0] estimate_entry;
  logic [4:0] estimate_dest;
  logic estimate_release;
  logic second_estimate_valid;
  logic [2:0] second_estimate_entry;
  logic [4:0] second_estimate_dest;
  logic second_write_valid;
  logic [4:0] second_write_address;
  logic [31:0] second_write_data;
  logic sample_write_valid;
  logic [4:0] sample_write_address;
  logic [31:0] sample_write_data;
  logic sample_valid;
  logic [1:0] sample_entry;
  logic [4:0] sample_dest;
  logic [BUFFER_WIDTH-1:0] sample_buffer;
  logic sample_release;

  logic demap_valid;
  logic demap_zero;
  logic demap_first;
  logic demap_last;
  logic [1:0] demap_modulation;
  logic [3:0] demap_tag;
  logic demap_kind;
  logic demapper_busy;

  logic estimate_fetch;
  logic [7:0] estimate_address;
  logic [1:0] estimate_sel_a;
  logic [1:0] estimate_sel_b;
  logic estimate_half;
  logic estimate_fetched;
  logic estimate_idle;
  logic sample_fetch;
  logic [3:0] sample_symbol;
  logic [10:0] sample_address;
  logic sample_fetched;
  logic [BUFFER_WIDTH-1:0] sample_fetch_buffer;
  logic sample_drop;
  logic sample_idle;

  logic flush;
  logic run;
  logic pair_ready;
  pair_info_t pair_info;
  logic pair_start;
  logic sequencer_busy;
  logic fill_valid;
  logic fill_last;
  logic [1:0] fill_modulation;
  logic [3:0] fill_tag;
  logic fill_kind;

  // local copies of the static settings, which fan out widely
  always_ff @(posedge clk) begin
    if (rst) begin
      sigma2 <= '0;
      nv_mant <= '0;
      nv_shift <= '0;
      llr_shift <= '0;
    end else begin
      sigma2 <= 31'(core_config.nv_mant) << core_config.nv_shift;
      nv_mant <= core_config.nv_mant;
      nv_shift <= core_config.nv_shift;
      llr_shift <= core_config.llr_shift;
    end
  end

  slrx_job_walker u_walker (
    .clk(clk),
    .rst(rst),
    .core_config(core_config),
    .job(job),
    .job_start(job_start),
    .job_abort(job_abort),
    .estimate_progress(estimate_progress),
    .est_done(est_done),
    .group_space(group_space),
    .estimate_fetch(estimate_fetch),
    .estimate_address(estimate_address),
    .estimate_sel_a(estimate_sel_a),
    .estimate_sel_b(estimate_sel_b),
    .estimate_half(estimate_half),
    .estimate_fetched(estimate_fetched),
    .estimate_idle(estimate_idle),
    .sample_fetch(sample_fetch),
    .sample_symbol(sample_symbol),
    .sample_address(sample_address),
    .sample_fetched(sample_fetched),
    .sample_drop(sample_drop),
    .sample_idle(sample_idle),
    .flush(flush),
    .run(run),
    .pair_ready(pair_ready),
    .pair_info(pair_info),
    .pair_start(pair_start),
    .sequencer_busy(sequencer_busy),
    .demapper_busy(demapper_busy),
    .fill_valid(fill_valid),
    .fill_last(fill_last),
    .fill_modulation(fill_modulation),
    .fill_tag(fill_tag),
    .fill_kind(fill_kind),
    .active(active),
    .eq_done(eq_done),
    .eq_drop(eq_drop)
  );

  slrx_est_loader u_est_loader (
    .clk(clk),
    .rst(rst),
    .flush(flush),
    .fetch(estimate_fetch),
    .fetch_address(estimate_address),
    .fetch_sel_a(estimate_sel_a),
    .fetch_sel_b(estimate_sel_b),
    .fetch_pscch(pair_info.kind),
    .fetch_half(estimate_half),
    .fetch_two_layers(pair_info.two_layers),
    .fetch_done(estimate_fetched),
    .idle(estimate_idle),
    .pair_start(pair_start),
    .load_req(load_req),
    .load_addr(load_addr),
    .load_sel_a(load_sel_a),
    .load_sel_b(load_sel_b),
    .load_grant(load_grant),
    .load_valid(load_valid),
    .load_data_a(load_data_a),
    .load_data_b(load_data_b),
    .write_request(estimate_valid),
    .write_entry(estimate_entry),
    .write_request_dest(estimate_dest),
    .second_request(second_estimate_valid),
    .second_entry(second_estimate_entry),
    .second_request_dest(second_estimate_dest),
    .release_buffer(estimate_release),
    .write_valid(write_valid[WRITE_ESTIMATE]),
    .write_address(write_address[WRITE_ESTIMATE]),
    .write_data(write_data[WRITE_ESTIMATE]),
    .second_valid(second_write_valid),
    .second_address(second_write_address),
    .second_data(second_write_data)
  );

  slrx_grid_loader #(
    .BUFFERS(SAMPLE_BUFFERS)
  ) u_grid_loader (
    .clk(clk),
    .rst(rst),
    .flush(flush),
    .fetch(sample_fetch),
    .fetch_symbol(sample_symbol),
    .fetch_address(sample_address),
    .job_slot(job.slot),
    .symbol_state(symbol_state),
    .fetch_done(sample_fetched),
    .fetch_buffer(sample_fetch_buffer),
    .drop(sample_drop),
    .idle(sample_idle),
    .pair_start(pair_start),
    .read_req(read_req),
    .read_parity(read_parity),
    .read_addr(read_addr),
    .read_grant(read_grant),
    .read_valid(read_valid),
    .read_data0(read_data0),
    .read_data1(read_data1),
    .write_request(sample_valid),
    .write_entry(sample_entry),
    .write_request_dest(sample_dest),
    .write_buffer(sample_buffer),
    .release_buffer(sample_release),
    .write_valid(sample_write_valid),
    .write_address(sample_write_address),
    .write_data(sample_write_data)
  );

  // the program never places a sample beside a second estimate word, so the two share a write port
  assign write_valid[WRITE_SAMPLE] = sample_write_valid || second_write_valid;
  assign write_address[WRITE_SAMPLE] = second_write_valid ? second_write_address : sample_write_address;
  assign write_data[WRITE_SAMPLE] = second_write_valid ? second_write_data : sample_write_data;

  slrx_eq_sequencer #(
    .NUM_CMAC(NUM_CMAC)
  ) u_sequencer (
    .clk(clk),
    .rst(rst),
    .nv_mant(nv_mant),
    .nv_shift(nv_shift),
    .run(run),
    .pair_ready(pair_ready),
    .pair_info(pair_info),
    .pair_buffer(sample_fetch_buffer),
    .group_space(group_space),
    .pair_start(pair_start),
    .busy(sequencer_busy),
    .read_enable(read_enable),
    .read_address(read_address),
    .cmac_valid(cmac_valid),
    .cmac_mode(cmac_mode),
    .cmac_negate(cmac_negate),
    .cmac_start(cmac_start),
    .cmac_last(cmac_last),
    .cmac_use_immediate(cmac_use_immediate),
    .cmac_immediate(cmac_immediate),
    .cmac_dest(cmac_dest),
    .cmac_slot(cmac_slot),
    .cmac_e_update(cmac_e_update),
    .cmac_normalize(cmac_normalize),
    .cmac_single_constant(cmac_single_constant),
    .cmac_shift(cmac_shift),
    .cmac_result_valid(cmac_result_valid),
    .cmac_result_data(cmac_result_data),
    .cmac_result_slot(cmac_result_slot),
    .cmac_result_e_update(cmac_result_e_update),
    .cmac_result_normalize(cmac_result_normalize),
    .cmac_result_sd(cmac_result_sd),
    .recip_valid(recip_valid),
    .recip_dest(recip_dest),
    .recip_kind(recip_kind),
    .recip_slot(recip_slot),
    .recip_result_valid(recip_result_valid),
    .recip_result_shift(recip_result_shift),
    .recip_result_nonpositive(recip_result_nonpositive),
    .recip_result_kind(recip_result_kind),
    .recip_result_slot(recip_result_slot),
    .estimate_valid(estimate_valid),
    .estimate_entry(estimate_entry),
    .estimate_dest(estimate_dest),
    .estimate_release(estimate_release),
    .second_estimate_valid(second_estimate_valid),
    .second_estimate_entry(second_estimate_entry),
    .second_estimate_dest(second_estimate_dest),
    .sample_valid(sample_valid),
    .sample_entry(sample_entry),
    .sample_dest(sample_dest),
    .sample_buffer(sample_buffer),
    .sample_release(sample_release),
    .demap_valid(demap_valid),
    .demap_zero(demap_zero),
    .demap_first(demap_first),
    .demap_last(demap_last),
    .demap_modulation(demap_modulation),
    .demap_tag(demap_tag),
    .demap_kind(demap_kind),
    .event_zero_det(event_zero_det)
  );

  slrx_regfile #(
    .NUM_READ(NUM_READ),
    .NUM_WRITE(NUM_WRITE)
  ) u_regfile (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(active),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(rf_read_data),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data)
  );

  for (genvar unit = 0; unit < NUM_CMAC; unit++) begin : g_cmac
    slrx_cmac u_cmac (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .enable(active),
      .issue_valid(cmac_valid[unit]),
      .issue_mode(cmac_mode[unit]),
      .issue_negate(cmac_negate[unit]),
      .issue_start(cmac_start[unit]),
      .issue_last(cmac_last[unit]),
      .issue_use_immediate(cmac_use_immediate[unit]),
      .issue_immediate(cmac_immediate[unit]),
      .issue_dest(cmac_dest[unit]),
      .issue_slot(cmac_slot[unit]),
      .issue_e_update(cmac_e_update[unit]),
      .issue_normalize(cmac_normalize[unit]),
      .issue_single_constant(cmac_single_constant[unit]),
      .read_a(rf_read_data[2 * unit]),
      .read_b(rf_read_data[2 * unit + 1]),
      .operand_shift(cmac_shift[unit]),
      .sigma2(sigma2),
      .result_valid(cmac_result_valid[unit]),
      .result_dest(cmac_result_dest[unit]),
      .result_data(cmac_result_data[unit]),
      .result_slot(cmac_result_slot[unit]),
      .result_e_update(cmac_result_e_update[unit]),
      .result_normalize(cmac_result_normalize[unit]),
      .result_sd(cmac_result_sd[unit])
    );

    assign write_valid[unit] = cmac_result_valid[unit];
    assign write_address[unit] = cmac_result_dest[unit];
    assign write_data[unit] = cmac_result_data[unit];
  end

  slrx_recip u_recip (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(active),
    .issue_valid(recip_valid),
    .issue_dest(recip_dest),
    .issue_kind(recip_kind),
    .issue_slot(recip_slot),
    .read_data(rf_read_data[READ_RECIP]),
    .result_valid(recip_result_valid),
    .result_dest(recip_result_dest),
    .result_data(recip_result_data),
    .result_shift(recip_result_shift),
    .result_nonpositive(recip_result_nonpositive),
    .result_kind(recip_result_kind),
    .result_slot(recip_result_slot)
  );

  assign write_valid[WRITE_RECIP] = recip_result_valid;
  assign write_address[WRITE_RECIP] = recip_result_dest;
  assign write_data[WRITE_RECIP] = recip_result_data;

  // zero groups after a drop share the demapper with the program
  slrx_demapper u_demapper (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(active),
    .llr_shift(llr_shift),
    .issue_valid(demap_valid || fill_valid),
    .issue_zero(demap_zero || fill_valid),
    .issue_error(fill_valid),
    .issue_first(demap_first && !fill_valid),
    .issue_last(fill_valid ? fill_last : demap_last),
    .issue_modulation(fill_valid ? fill_modulation : demap_modulation),
    .issue_tag(fill_valid ? fill_tag : demap_tag),
    .issue_kind(fill_valid ? fill_kind : demap_kind),
    .read_x(rf_read_data[READ_X]),
    .read_d(rf_read_data[READ_D]),
    .busy(demapper_busy),
    .group_valid(group_valid),
    .group_count(group_count),
    .group_llrs(group_llrs),
    .group_first(group_first),
    .group_last(group_last),
    .group_error(group_error),
    .group_tag(group_tag),
    .group_kind(group_kind)
  );

endmodule
