export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 0

# final report
export PRE_FINAL_REPORT_TCL = flow/final_report.tcl
