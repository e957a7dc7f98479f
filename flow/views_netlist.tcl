source [file join [file dirname [info script]] views_load.tcl]

read_views_database

# taps, fill and decap cells have no logic, so neither netlist holds them
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical [views_setting SLRX_VIEWS_OUT]
write_verilog -include_pwr_gnd -remove_cells $physical [views_setting SLRX_VIEWS_SUPPLY_OUT]
