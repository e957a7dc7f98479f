# the parasitics of one register file read select net left out of the spef
set input [open $::env(SLRX_TARGETS_SPEF)]
set output [open $::env(SLRX_DAMAGED_SPEF) w]
set names {}
set block {}
set dropped ""
while {[gets $input line] >= 0} {
  if {[regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
    dict set names $index $name
  }
  if {$dropped eq "" && [string match {\*D_NET *} $line]} {
    set block [list $line]
    continue
  }
  if {[llength $block] == 0} {
    puts $output $line
    continue
  }
  lappend block $line
  if {[regexp {^\*I\s+(\S+):QN\s+O} $line -> instance]} {
    if {[dict exists $names $instance]} {
      set instance [dict get $names $instance]
    }
    if {[string match {u_eq_core.u_regfile.read_select*} [string map {\\ {}} $instance]]} {
      set dropped [lindex [lindex $block 0] 1]
    }
  }
  if {[string match {\*END*} $line]} {
    if {$dropped eq ""} {
      puts $output [join $block \n]
    }
    set block {}
  }
}
close $input
close $output
if {$dropped eq ""} {
  puts "no read select net found in $::env(SLRX_TARGETS_SPEF)"
  exit 1
}
puts "net $dropped left out"
