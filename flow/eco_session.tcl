# libraries of both corners, the database and the constraints, and the clock procedures, for the sessions of
# the eco stage that time the block (flow/eco_lift.tcl, flow/eco.tcl)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(SLRX_ECO_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SLRX_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] eco_clock.tcl]
