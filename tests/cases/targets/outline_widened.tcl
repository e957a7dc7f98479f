# the die 4% wider than the 4:1 outline
read_db $::env(SLRX_TARGETS_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] / 25}] [$die yMax]]
write_db $::env(SLRX_DAMAGED_DB)
