# the kit's SS libraries of the three thresholds and the SRAM views, for the reports of scripts/targets.mk
proc read_ss_libraries {platform} {
  suppress_message STA 1212
  set lib_dir $platform/lib/NLDM
  foreach vt {LVT SLVT RVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
      if {[llength $found] != 1} {
        error "[llength $found] SS libraries for $family $vt in $lib_dir"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach sram {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32} {
    read_liberty $lib_dir/$sram.lib
  }
}
