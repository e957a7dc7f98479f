# ranges in um along each edge, on the layers of IO_PLACER_H and IO_PLACER_V, taken from the die and the macros
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {round([ord::dbu_to_microns [$die yMax]] / 2)}]
set east_end [expr {round([ord::dbu_to_microns [$die xMax]]) - 4}]

proc macro_box {block master_name} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend boxes [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 1}]]
}
lassign [macro_box $block fakeram7_2048x39] grid_bottom grid_top
lassign [macro_box $block fakeram_256x128] estimate_bottom estimate_top

# west: samples from the fft, level with the channel between the grid columns, north of its middle
set grid_middle [expr {round(($grid_bottom + $grid_top) / 2)}]
set_io_pin_constraint -region left:[expr {$grid_middle - 20}]-[expr {$grid_middle + 80}] -pin_names {smp_*}

# east: decode results at the control end, just north of the estimate srams, llrs and the core clock at mid-height
set decode_start [expr {round($estimate_top) + 1}]
set_io_pin_constraint -region right:$decode_start-[expr {$decode_start + 54}] -pin_names {dec_*}
set_io_pin_constraint -region right:[expr {$middle - 54}]-[expr {$middle - 6}] -pin_names {llr_*}
set_io_pin_constraint -region right:[expr {$middle - 4}]-[expr {$middle + 4}] -pin_names {clk rst_n}

# north: configuration over its own domain, records beside the sensing unit, test ports to the east
set_io_pin_constraint -region top:4-32 -pin_names {csr_* cfg_clk cfg_rst_n}
set_io_pin_constraint -region top:38-62 -pin_names {rec_*}
set_io_pin_constraint -region top:64-$east_end -pin_names {scan_*}
