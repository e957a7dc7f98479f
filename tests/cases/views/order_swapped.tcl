# the SS and FF files exchanged
set directory $::env(SLRX_BAD_DIR)
file rename $directory/slrx_SS.lib $directory/swap.lib
file rename $directory/slrx_FF.lib $directory/slrx_SS.lib
file rename $directory/swap.lib $directory/slrx_FF.lib
