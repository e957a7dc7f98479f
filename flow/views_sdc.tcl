source [file join [file dirname [info script]] views_load.tcl]

set mode [views_setting SLRX_VIEWS_MODE]
if {$mode ni {func shift}} {
  error "SLRX_VIEWS_MODE is $mode, not func or shift"
}

# every corner is loaded, so that the port delays refer to the register nearest the mean clock arrival at all three
define_corners SS TT FF
foreach corner {SS TT FF} {
  read_corner_libraries $corner $corner
}
read_views_database
foreach corner {SS TT FF} {
  read_views_parasitics $corner $corner
}

set ::env(SLRX_MODE) $mode
set ::clock_tree_built [views_setting SLRX_VIEWS_CLOCK_TREE 1]
read_sdc constraints/slrx.sdc

write_sdc -no_timestamp [views_setting SLRX_VIEWS_OUT]
