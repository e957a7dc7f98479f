# times in ps, capacitance in fF
source /opt/signoff/sdc.tcl

set sdc_mode func
if {[info exists ::env(SLRX_MODE)]} {
  set sdc_mode $::env(SLRX_MODE)
}
if {$sdc_mode ni {func shift flow}} {
  error "SLRX_MODE must be func, shift or flow, not $sdc_mode"
}

# clocks
if {$sdc_mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
} else {
  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
if {$sdc_mode eq "shift"} {
  # shift mode selects the scan inputs of every flip-flop and opens every clock gate
  set_case_analysis 1 [get_ports scan_en]
  # shift mode bypasses the reset synchronizers, so the tester holds both domains through the reset ports
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # test mode is off in functional operation and in the flow
  set_case_analysis 0 [get_ports scan_mode]
}
if {$sdc_mode eq "func"} {
  # scan enable is low in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# ocv
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay -cell_check $sram_cells

# port electrical environment
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# samples
set sample_inputs [get_ports {smp_tdata* smp_tvalid smp_tlast smp_tuser*}]
set_input_delay {*}$core -max 400 $sample_inputs
set_input_delay {*}$core -min 0 $sample_inputs
set_output_delay {*}$core -max 400 [get_ports smp_tready]
set_output_delay {*}$core -min 0 [get_ports smp_tready]

# decode results
set decode_inputs [get_ports {dec_data* dec_valid}]
set_input_delay {*}$core -max 500 $decode_inputs
set_input_delay {*}$core -min 0 $decode_inputs
set_output_delay {*}$core -max 500 [get_ports dec_ready]
set_output_delay {*}$core -min 0 [get_ports dec_ready]

# llrs
set llr_outputs [get_ports {llr_tdata* llr_tvalid llr_tlast llr_tuser*}]
set_output_delay {*}$core -max 450 $llr_outputs
set_output_delay {*}$core -min 0 $llr_outputs
set_input_delay {*}$core -max 450 [get_ports llr_tready]
set_input_delay {*}$core -min 0 [get_ports llr_tready]

# sensing records
set record_outputs [get_ports {rec_tdata* rec_tvalid}]
set_output_delay {*}$core -max 350 $record_outputs
set_output_delay {*}$core -min 0 $record_outputs
set_input_delay {*}$core -max 350 [get_ports rec_tready]
set_input_delay {*}$core -min 0 [get_ports rec_tready]

# register port
set csr_inputs [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set csr_outputs [get_ports {csr_ack csr_rdata*}]
set_input_delay {*}$config -max 1600 $csr_inputs
set_input_delay {*}$config -min 0 $csr_inputs
set_output_delay {*}$config -max 1600 $csr_outputs
set_output_delay {*}$config -min 0 $csr_outputs

# scan chains: 0 to 14 on clk, 15 on cfg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 300 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 300 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$config -max 300 [get_ports {scan_in[15]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$config -max 300 [get_ports {scan_out[15]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[15]}]
set_input_delay {*}$core -max 300 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
if {$sdc_mode eq "flow"} {
  # scan_en is left free in the flow only so that hold is repaired on the shift paths, and it never switches at the core rate
  set_false_path -setup -from [get_ports scan_en]
}

# asynchronous resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
if {$sdc_mode eq "shift"} {
  # shift mode bypasses the synchronizers, so the tester drives the reset of every flip-flop and the ready and
  # acknowledge gating through these ports, bounded to the shift cycle less the tester's 300 ps
  set_max_delay 9700 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
} else {
  # each reset input is sampled as data by the two-stage synchronizer of its domain, so only the wire to the first stage is bounded, to one core cycle
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
}
# no hold relation exists to an asynchronous reset input
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# clock domain crossings
# held data and toggles cross clk and cfg_clk through synchronizers, so only the skew between bits is bounded, to one core cycle
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# the same bound applies from cfg_clk to clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# the two clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# the same holds from cfg_clk to clk
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
