`timescale 1ns / 1ps

// set by the take probe, which make bench binds into the design
package slrx_tb_take_pkg;

  logic probe_built = 1'b0;
  int coincidences = 0;

endpackage
