# the view is set and saved by the view script once the gui is up
read_db $::env(SLRX_IMAGE_DB)
gui::show "source $::env(SLRX_IMAGE_VIEW)" false
