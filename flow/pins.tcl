# ranges in um along each edge, on the layers of IO_PLACER_H and IO_PLACER_V
set die [[ord::get_db_block] getDieArea]
set middle [expr {round([ord::dbu_to_microns [$die yMax]] / 2)}]
set east_end [expr {round([ord::dbu_to_microns [$die xMax]]) - 4}]

# west: samples from the fft
set_io_pin_constraint -region left:150-250 -pin_names {smp_*}

# east: decode results at the control end, llrs and the core clock at mid-height
set_io_pin_constraint -region right:346-400 -pin_names {dec_*}
set_io_pin_constraint -region right:[expr {$middle - 54}]-[expr {$middle - 6}] -pin_names {llr_*}
set_io_pin_constraint -region right:[expr {$middle - 4}]-[expr {$middle + 4}] -pin_names {clk rst_n}

# north: configuration over its own domain, records beside the sensing unit, test ports to the east
set_io_pin_constraint -region top:4-32 -pin_names {csr_* cfg_clk cfg_rst_n}
set_io_pin_constraint -region top:38-62 -pin_names {rec_*}
set_io_pin_constraint -region top:64-$east_end -pin_names {scan_*}
