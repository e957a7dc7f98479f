set block [ord::get_db_block]

# the history ring stands against the north edge of the core
set ring_height 42.0
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set ring_y [format %.3f [expr {floor(($core_top - $ring_height) / 2.16) * 2.16}]]

# lower-left corners of the macro outlines in um: x on the 0.054 um site grid,
# y on 2.16 um, where the 0.27 um rows meet the 0.048 um M4 tracks of the pins
set placements [list \
  fakeram7_2048x39 u_ram0 2.052 2.160 MY \
  fakeram7_2048x39 u_ram1 2.052 170.640 MY \
  fakeram7_2048x39 u_ram2 33.372 2.160 R0 \
  fakeram7_2048x39 u_ram3 33.372 170.640 R0 \
  fakeram_256x128 u_ram0 67.662 2.160 MY \
  fakeram_256x128 u_ram1 67.662 88.560 MY \
  fakeram_256x128 u_ram2 67.662 174.960 MY \
  fakeram_256x128 u_ram3 67.662 261.360 MY \
  fakeram7_256x32 u_ring 27.972 $ring_y MY]

set placed {}
foreach {master_name wrapper x y orientation} $placements {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[regexp "(^|\[./\])$wrapper\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one $master_name under $wrapper, found [llength $found]"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  lappend placed $inst
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $placed} {
    utl::error FLW 902 "macro [$inst getName] ([[$inst getMaster] getName]) has no place in the floorplan"
  }
}

# hold buffer room on the pin side
# a soft blockage keeps global placement out of a 1 um strip beyond each pin-side halo, and legalization may still use it,
# which leaves room for five buffers on every sram input (51 um2 beside an estimate sram, where the strip gives 84 um2)
set halo 2.0
set strip 1.0
foreach inst $placed {
  set box [$inst getBBox]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set edge [ord::dbu_to_microns [$box xMax]]
    set region [list [expr {$edge + $halo}] $bottom [expr {$edge + $halo + $strip}] $top]
  } else {
    set edge [ord::dbu_to_microns [$box xMin]]
    set region [list [expr {$edge - $halo - $strip}] $bottom [expr {$edge - $halo}] $top]
  }
  create_blockage -region $region -soft
}
