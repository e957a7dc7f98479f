# the 4:1 die turned on its side, with the long axis east-west
read_db $::env(SLRX_TARGETS_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [expr {[$die yMin] + [$die dx]}]]
write_db $::env(SLRX_DAMAGED_DB)
