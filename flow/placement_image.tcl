# the view is set and saved by flow/placement_view.tcl once the gui is up
read_db $::env(SLRX_IMAGE_DB)
gui::show "source flow/placement_view.tcl" false
