# the TT model without its csr_ack pin
set file $::env(SLRX_BAD_DIR)/slrx_TT.lib
set channel [open $file]
set lines [split [read $channel] "\n"]
close $channel

set kept {}
set depth 0
set dropped 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*pin\s*\(\s*"?csr_ack"?\s*\)} $line]} {
    set depth 1
    incr dropped
    continue
  }
  if {$depth > 0} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  lappend kept $line
}
if {$dropped != 1} {
  error "found $dropped csr_ack pins in $file"
}

set channel [open $file w]
puts -nonewline $channel [join $kept "\n"]
close $channel
