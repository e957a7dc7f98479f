source [file join [file dirname [info script]] views_load.tcl]

set corner [views_corner]
read_views_database

# the platform's rules hold one process model, so every corner is extracted with model 0
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [views_setting SLRX_VIEWS_RCX_RULES]

# openrcx only reports a database without wires, so the file is checked here
set spef [views_setting SLRX_VIEWS_OUT]
file delete $spef
write_spef $spef
if {![file exists $spef]} {
  error "no parasitics were extracted from [views_setting SLRX_VIEWS_DB]"
}
