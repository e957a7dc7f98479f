set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# x on the 0.054 um site grid, y on 2.16 um, where the 0.27 um rows meet the 0.048 um M4 tracks of the pins
proc site_x {x} {
  format %.3f [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
}
proc pin_y {y} {
  format %.3f [expr {ceil($y / 2.16 - 1e-6) * 2.16}]
}

proc find_macro {block master_name wrapper} {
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
  return [lindex $found 0]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# channel widths of the floorplan, in um
set halo 2.0
set grid_channel 11.0
set estimator_band 13.95
set ring_height [lindex [master_size fakeram7_256x32] 1]
lassign [master_size fakeram7_2048x39] grid_width grid_height
lassign [master_size fakeram_256x128] estimate_width estimate_height

# grid srams in two columns of two, west column mirrored so both face the channel
set grid_west [site_x $core_left]
set grid_east [expr {floor(($grid_west + $grid_width + $grid_channel) / 0.054) * 0.054}]
set grid_east [format %.3f $grid_east]
set grid_low [pin_y $core_bottom]
set grid_high [pin_y [expr {$grid_low + $grid_height}]]

# estimate srams in one column east of the estimator band, mirrored to face the equalizer band
set estimate_x [site_x [expr {$grid_east + $grid_width + $estimator_band}]]
set estimate_step [pin_y [expr {$estimate_height + $halo}]]

# history ring against the north edge, between the grid columns
set ring_x [site_x [expr {$grid_west + $grid_width + 5.58}]]
set ring_y [format %.3f [expr {floor(($core_top - $ring_height) / 2.16) * 2.16}]]

set placements [list \
  fakeram7_2048x39 u_ram0 $grid_west $grid_low MY \
  fakeram7_2048x39 u_ram1 $grid_west $grid_high MY \
  fakeram7_2048x39 u_ram2 $grid_east $grid_low R0 \
  fakeram7_2048x39 u_ram3 $grid_east $grid_high R0 \
  fakeram7_256x32 u_ring $ring_x $ring_y MY]
for {set index 0} {$index < 4} {incr index} {
  lappend placements fakeram_256x128 u_ram$index $estimate_x [format %.3f [expr {$grid_low + $index * $estimate_step}]] MY
}

set placed {}
foreach {master_name wrapper x y orientation} $placements {
  set inst [find_macro $block $master_name $wrapper]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts "macro [$inst getName]: $x $y $orientation"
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
