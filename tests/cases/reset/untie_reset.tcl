# the synchronous reset term of the flip-flop behind one control output tied to its released level
lassign $argv netlist models port output

# cell functions from the liberty models
set channel [open $models]
set model_text [read $channel]
close $channel
set cells {}
foreach body [split [string map {endmodule \x01} $model_text] \x01] {
  if {![regexp {\nmodule (\w+)\(} $body -> master]} {
    continue
  }
  set inputs [regexp -all -inline {\n\s*input (\w+);} $body]
  set outputs [regexp -all -inline {\n\s*output (\w+);} $body]
  set assigns {}
  foreach {-> target expression} [regexp -all -inline {\n\s*assign (\w+) = ([^;]+);} $body] {
    set expression [string map {~ ! 1'h0 0 1'h1 1 1'b0 0 1'b1 1} $expression]
    lappend assigns $target [regsub -all {\m([A-Za-z_]\w*)\M} $expression {$value(\1)}]
  }
  dict set cells $master inputs [lmap {- name} $inputs {set name}]
  dict set cells $master outputs [lmap {- name} $outputs {set name}]
  dict set cells $master assigns $assigns
  dict set cells $master sequential [regexp {always @\(posedge} $body]
}

# instances, their pins, drivers and loads
set channel [open $netlist]
set statements [split [read $channel] ";"]
close $channel
set instances {}
set drivers {}
set loads {}
set index 0
foreach statement $statements {
  if {[regexp {^\s*(\w+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$} $statement -> master name body]
      && $master ni {module input output wire assign}} {
    set pins {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)} $body] {
      dict set pins $pin [string trim $net]
    }
    dict set instances $name [list $master $pins $index]
    set outputs [expr {[dict exists $cells $master] ? [dict get $cells $master outputs] : {}}]
    dict for {pin net} $pins {
      if {$pin in $outputs} {
        dict set drivers $net [list $name $pin]
      } else {
        dict lappend loads $net [list $name $pin]
      }
    }
  }
  incr index
}

proc cell_value {master values} {
  array set value $values
  set pending [dict get $::cells $master assigns]
  while {[llength $pending] > 0} {
    set waiting {}
    foreach {target expression} $pending {
      if {[catch {expr $expression} result]} {
        lappend waiting $target $expression
      } else {
        set value($target) [expr {$result ? 1 : 0}]
      }
    }
    if {[llength $waiting] == [llength $pending]} {
      error "cannot evaluate $master"
    }
    set pending $waiting
  }
  return [array get value]
}

# the level of a net in functional mode with both resets released and every synchronizer settled,
# with a flag for nets that depend on a reset; an unknown input is tried at both levels
set released {scan_mode 0 scan_en 0 rst_n 1 cfg_rst_n 1}
set levels {}
proc net_level {net} {
  if {[regexp {^1'b([01])$} $net -> level]} {
    return [list $level 0]
  }
  if {[dict exists $::released $net]} {
    return [list [dict get $::released $net] [string match *rst_n $net]]
  }
  if {![dict exists $::drivers $net]} {
    return {x 0}
  }
  if {![dict exists $::levels $net]} {
    dict set ::levels $net [driven_level $net]
  }
  return [dict get $::levels $net]
}

proc driven_level {net} {
  lassign [dict get $::drivers $net] name pin
  lassign [dict get $::instances $name] master pins
  if {[dict get $::cells $master sequential]} {
    if {[string match *second_stage* $name] && $pin eq "QN"} {
      return {0 1}
    }
    return {x 0}
  }
  set known {}
  set unknown {}
  set touched 0
  foreach input [dict get $::cells $master inputs] {
    lassign [net_level [dict get $pins $input]] level flag
    set touched [expr {$touched || $flag}]
    if {$level eq "x"} {
      lappend unknown $input
    } else {
      dict set known $input $level
    }
  }
  set results {}
  for {set combination 0} {$combination < (1 << [llength $unknown])} {incr combination} {
    set values $known
    set bit 0
    foreach input $unknown {
      dict set values $input [expr {($combination >> $bit) & 1}]
      incr bit
    }
    lappend results [dict get [cell_value $master $values] $pin]
  }
  set results [lsort -unique $results]
  return [list [expr {[llength $results] == 1 ? $results : "x"}] $touched]
}

# flip-flops behind the port, nearest first
set flops {}
set queue [list $port]
set seen {}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $seen $net] || ![dict exists $drivers $net]} {
    continue
  }
  dict set seen $net 1
  lassign [dict get $drivers $net] name
  lassign [dict get $instances $name] master pins
  if {[dict get $cells $master sequential]} {
    lappend flops $name
    continue
  }
  foreach input [dict get $cells $master inputs] {
    lappend queue [dict get $pins $input]
  }
}

# the first gate in a flip-flop's own input cone with a pin that carries only the reset
foreach flop $flops {
  set queue [list [dict get [lindex [dict get $instances $flop] 1] D]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {![dict exists $drivers $net] || ![dict exists $loads $net] || [llength [dict get $loads $net]] != 1} {
      continue
    }
    lassign [dict get $drivers $net] gate
    lassign [dict get $instances $gate] master pins index
    if {[dict get $cells $master sequential]} {
      continue
    }
    foreach input [dict get $cells $master inputs] {
      lassign [net_level [dict get $pins $input]] level touched
      if {$level ne "x" && $touched} {
        set statement [lindex $statements $index]
        regexp -indices [format {\.%s\(\s*(\\\S+ |[^()\s]+)\s*\)} $input] $statement -> range
        lset statements $index [string replace $statement {*}$range "1'b$level"]
        set channel [open $output w]
        puts -nonewline $channel [join $statements ";"]
        close $channel
        puts "$port: pin $input of $gate ($master) tied to $level, so [string trimleft $flop \\] has no reset"
        exit 0
      }
      lappend queue [dict get $pins $input]
    }
  }
}
puts stderr "no reset term found in the input cones of [llength $flops] flip-flops behind $port"
exit 1
