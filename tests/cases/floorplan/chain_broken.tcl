# the scan input of one flip-flop of chain 3 left open
read_db $::env(SLRX_CHECK_DB)
set net [[[ord::get_db_block] findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set next [[[$iterm getInst] findITerm QN] getNet]
  }
}
foreach iterm [$next getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    break
  }
}
write_db $::env(SLRX_DAMAGED_DB)
