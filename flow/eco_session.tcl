# libraries of each corner of CORNERS, the database and the clock procedures, for the sessions of the eco stages that
# time the block (flow/eco_lift.tcl, flow/eco.tcl, flow/eco_fix.tcl, flow/eco_route.tcl)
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

# the constraints take the register whose clock arrival is nearest the mean as the reference of the port
# budgets, so they are read once the parasitics are, as sign-off reads them, and the parasitics are then read
# again, because the timer keeps the reduced model of a net that the constraints have timed
proc read_constraints {} {
  read_sdc $::env(SLRX_SDC)
  set_propagated_clock [all_clocks]
}
source [file join [file dirname [info script]] eco_clock.tcl]
