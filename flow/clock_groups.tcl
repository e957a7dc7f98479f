# grouping of far clock pins under buffers of their own
# the registers of a gated branch can lie far apart (the ingest skid entries span up to 150 um along the sample
# pins), so that a leaf buffer drives a long wire whose far pins see slow edges; the pins of each clock net with
# a register or clock gate pin over the slew limit are grouped by place, groups at most span microns wide and
# tall and 16 pins large, and each group gets a buffer at its centre, so that every net of the group is short

# register, latch and clock gate clock pins
proc clock_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[regexp {^(SDF|DFF|DLL|ICG)} [[$inst getMaster] getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc slow_clock_pins {limit} {
  set slow {}
  foreach pin [clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      lappend slow $pin
    }
  }
  return $slow
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# new nets that carry a clock are marked, so that global routing gives them the clock layers
proc mark_clock_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} {
    $net setSigType CLOCK
  }
}

# splits every clock net with a pin over limit (in the timer's units) and returns the number of buffers;
# the new buffers and nets are named PREFIX_buffer_N and PREFIX_net_N
proc split_slow_clock_nets {limit span_microns master prefix} {
  set clock_nets {}
  foreach pin [slow_clock_pins $limit] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set clock_nets [$net getName] $net
  }
  set clock_buffers 0
  dict for {name net} $clock_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $y $x $iterm]
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    set span [ord::microns_to_dbu $span_microns]
    set clusters {}
    set cluster {}
    foreach load [lsort -real -index 0 $loads] {
      lassign $load y x iterm
      if {[llength $cluster] > 0} {
        set ys [lmap item $cluster {lindex $item 0}]
        set xs [lmap item $cluster {lindex $item 1}]
        if {$y - [tcl::mathfunc::min {*}$ys] > $span
            || max($x, [tcl::mathfunc::max {*}$xs]) - min($x, [tcl::mathfunc::min {*}$xs]) > $span
            || [llength $cluster] >= 16} {
          lappend clusters $cluster
          set cluster {}
        }
      }
      lappend cluster $load
    }
    lappend clusters $cluster
    foreach cluster $clusters {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / double([llength $cluster]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 0}]] / double([llength $cluster]))}]
      set pins [lmap item $cluster {
        set iterm [lindex $item 2]
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }]
      set buffer_name "${prefix}_buffer_$clock_buffers"
      insert_buffer -buffer_cell $master -load_pins $pins -location [list [microns $x] [microns $y]] \
        -buffer_name $buffer_name -net_name ${prefix}_net_$clock_buffers
      mark_clock_net ${prefix}_net_$clock_buffers
      incr clock_buffers
    }
    puts "$prefix: clock net $name, [llength $loads] pins in [llength $clusters] groups, each with its own buffer"
  }
  puts "$prefix: $clock_buffers clock buffers inserted on [dict size $clock_nets] nets"
  return $clock_buffers
}
