# the scan inputs of two neighbouring flip-flops of one chain exchanged, so the chain is one stage short
lassign $argv netlist listing chain position output

set channel [open $listing]
set chain_line ""
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] eq $chain} {
    set chain_line $line
  }
}
close $channel
if {$chain_line eq "" || $position + 1 >= [lindex $chain_line 1]} {
  puts stderr "chain $chain has no flip-flops $position and [expr {$position + 1}] in $listing"
  exit 1
}

# listing names keep the database escapes, netlist names do not
set names {}
foreach index [list $position [expr {$position + 1}]] {
  lappend names [regsub -all {\\(.)} [lindex $chain_line [expr {$index + 2}]] {\1}]
}

set channel [open $netlist]
set statements [split [read $channel] ";"]
close $channel

set found {}
set index 0
foreach statement $statements {
  if {[regexp {^\s*\w+\s+\\?(\S+)\s*\(} $statement -> name] && [lsearch -exact $names $name] >= 0} {
    if {![regexp -indices {\.SI\(\s*(\\\S+ |[^()\s]+)\s*\)} $statement -> range]} {
      puts stderr "$name has no SI connection"
      exit 1
    }
    dict set found $name [list $index $range]
  }
  incr index
}
if {[dict size $found] != 2} {
  puts stderr "found [dict size $found] of the flip-flops [join $names {, }] in $netlist"
  exit 1
}

lassign [dict get $found [lindex $names 0]] first_index first_range
lassign [dict get $found [lindex $names 1]] second_index second_range
set first [lindex $statements $first_index]
set second [lindex $statements $second_index]
set first_net [string range $first {*}$first_range]
set second_net [string range $second {*}$second_range]
lset statements $first_index [string replace $first {*}$first_range $second_net]
lset statements $second_index [string replace $second {*}$second_range $first_net]

set channel [open $output w]
puts -nonewline $channel [join $statements ";"]
close $channel
puts "chain $chain: SI of [lindex $names 0] now [string trim $second_net], SI of [lindex $names 1] now [string trim $first_net]"
