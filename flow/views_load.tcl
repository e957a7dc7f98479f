proc views_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc views_corner {} {
  set corner [views_setting SLRX_VIEWS_CORNER]
  if {$corner ni {SS TT FF}} {
    error "SLRX_VIEWS_CORNER is $corner, not SS, TT or FF"
  }
  return $corner
}

# cell libraries of one corner for LVT, SLVT and RVT, and the sram views
# the file dates are those of the platform's own lists, because a wildcard date matches two FF SIMPLE RVT names
proc read_corner_libraries {corner {scene ""}} {
  # timing groups on output ports, arcs that differ between corners, and the sram libraries read once a corner
  suppress_message STA 1212
  suppress_message STA 1111
  suppress_message STA 1140

  set lib_dir [views_setting SLRX_PLATFORM_DIR]/lib/NLDM
  set corner_option {}
  if {$scene ne ""} {
    set corner_option [list -corner $scene]
  }
  foreach vt {LVT SLVT RVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        error "[llength $found] $corner libraries for $family $vt in $lib_dir"
      }
      read_liberty {*}$corner_option [lindex $found 0]
    }
  }
  # the srams have a typical view only, which every corner reads
  foreach sram {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32} {
    read_liberty {*}$corner_option $lib_dir/$sram.lib
  }
}

proc read_views_database {} {
  set database [views_setting SLRX_VIEWS_DB]
  if {![file exists $database]} {
    error "no database $database"
  }
  read_db $database
}

# extracted parasitics of a routed database, or an estimate from the placement while the design is not routed
proc read_views_parasitics {corner {scene ""}} {
  set parasitics [views_setting SLRX_VIEWS_PARASITICS spef]
  if {$parasitics eq "spef"} {
    set spef [views_setting SLRX_VIEWS_DIR]/slrx_$corner.spef
    if {![file exists $spef]} {
      error "no parasitics $spef"
    }
    if {$scene eq ""} {
      read_spef $spef
    } else {
      read_spef -corner $scene $spef
    }
  } elseif {$parasitics eq "placement"} {
    # one estimate serves every corner of a session
    if {[info exists ::views_estimated]} {
      return
    }
    set ::views_estimated 1
    source [views_setting SLRX_PLATFORM_DIR]/setRC.tcl
    set_wire_rc -clock -layers {M5 M6}
    estimate_parasitics -placement
  } else {
    error "SLRX_VIEWS_PARASITICS is $parasitics, not spef or placement"
  }
}

# write_timing_model lists VDD and VSS as signal inputs, so they become supply pins at the model's voltage
proc write_model {library file {scene ""}} {
  set scene_option {}
  if {$scene ne ""} {
    set scene_option [list -scene $scene]
  }
  file delete $file
  write_timing_model {*}$scene_option -library_name $library -cell_name slrx $file

  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
    error "no nominal voltage in $file"
  }
  set text [regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);"]
  foreach {net type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$net\"\\) \\{\\s*direction : \\w+;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    if {![regsub $pattern $text "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }" text]} {
      error "no pin $net in $file"
    }
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}
