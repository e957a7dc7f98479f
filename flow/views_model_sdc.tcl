# the flat func constraints without set_driving_cell, for the timing models
set source [open [lindex $argv 0]]
set text [read $source]
close $source

set kept {}
set removed 0
foreach command [split [string map [list "\\\n" " "] $text] "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $command]} {
    incr removed
    continue
  }
  lappend kept $command
}
if {$removed == 0} {
  puts stderr "no set_driving_cell in [lindex $argv 0]"
  exit 1
}

set target [open [lindex $argv 1] w]
puts $target [join $kept "\n"]
close $target
puts "model constraints: $removed set_driving_cell commands left out"
