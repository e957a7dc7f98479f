`timescale 1ns / 1ps

// set by the take probe, which make bench binds into the design
package slrx_tb_take_pkg;

  localparam int MAX_WATCHED = 8;
  localparam int TAKE_PENDING = -1;
  localparam int TAKE_OUTSIDE = -2;

  logic probe_built = 1'b0;
  int coincidences = 0;

  // watched takes: beats of the watched symbol written before the take
  logic watch_armed = 1'b0;
  int watch_entry = 0;
  int watch_symbol = 0;
  int take_beats [MAX_WATCHED] = '{default: TAKE_PENDING};

endpackage
