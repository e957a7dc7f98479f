module slrx_config_core
  import slrx_pkg::*;
(
  input logic clk,
  input logic rst,

  input config_t offered,
  input logic offer_seen,
  output logic taken_toggle,
  output logic need,
  input logic config_reset_seen,

  input logic core_idle,
  output config_t core_config,
  output logic core_config_valid,
  output logic core_config_take,

  input logic event_drop_job,
  input logic event_zero_det,
  input logic event_symbol_error,
  input logic event_drop_record,

  output logic [31:0] status_word,
  output logic status_toggle,
  input logic ack_seen
);

  localparam int NUM_EVENTS = 4;

  logic config_reset_hold;
  logic aligning;
  logic take;
  logic send;
  logic [NUM_EVENTS-1:0] events;
  logic [NUM_EVENTS-1:0][7:0] increment;

  // the reset level is held one more cycle because the reset toggles of the
  // configuration side can arrive a cycle after it through their own synchronizers
  always_ff @(posedge clk) begin
    config_reset_hold <= config_reset_seen;
  end

  assign aligning = config_reset_seen || config_reset_hold;

  // configuration copy
  assign take = offer_seen != taken_toggle && !aligning && !rst && core_idle;
  assign core_config_take = take;
  assign core_config_valid = !need;

  // toggles follow the reset configuration side while it is in reset, and
  // follow the offer without a copy while the core is in reset
  always_ff @(posedge clk) begin
    if (aligning) begin
      taken_toggle <= 1'b0;
    end else if (rst || take) begin
      taken_toggle <= offer_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      need <= 1'b1;
      core_config <= '0;
    end else if (take) begin
      need <= 1'b0;
      core_config <= offered;
    end
  end

  // status increments
  assign events = {event_drop_record, event_symbol_error, event_zero_det, event_drop_job};
  assign send = status_toggle == ack_seen && !aligning && !rst && increment != '0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_EVENTS; i++) begin
      if (rst) begin
        increment[i] <= '0;
      end else if (send) begin
        increment[i] <= {7'd0, events[i]};
      end else if (events[i] && increment[i] != 8'hff) begin
        increment[i] <= increment[i] + 8'd1;
      end
    end
  end

  // held status word, kept through a core reset until it is acknowledged
  always_ff @(posedge clk) begin
    if (aligning) begin
      status_toggle <= 1'b0;
      status_word <= '0;
    end else if (send) begin
      status_toggle <= !status_toggle;
      status_word <= increment;
    end
  end

endmodule
