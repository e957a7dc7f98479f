# the fix stage's route of the nets that its sessions changed (flow/eco_route.tcl): the other nets' wires are held
# as special wiring while the detailed router runs, and the pin access catalog is computed again

# the routing of every net except the given ones, held as special wiring while the router runs, so that the
# router routes only the given nets and treats the other wires as fixed shapes; without it the router routes
# every window of the block again in each pass (44 minutes a pass at 8 threads on the fifth pass) and can stop
# on pins of nets that were not changed (DRT-1231); returns the list of held nets and their wires, which
# eco_release_wires gives back unchanged
proc eco_hold_wires {keep} {
  set block [ord::get_db_block]
  set routed [dict create]
  foreach net $keep {
    dict set routed $net 1
  }
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held {}
  set shapes 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $routed $net]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    # the router reads no wire of a special net, and a special net's guides stop it (DRT-0218)
    lappend held $net $wire [$wire count]
    $wire detach
    $net clearGuides
    $net setSpecial
  }
  puts "eco route: [expr {[llength $held] / 3}] nets held with $shapes shapes"
  return $held
}

proc eco_release_wires {held} {
  foreach {net wire count} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    if {[$wire count] != $count} {
      utl::error FLW 944 "the wire of [$net getName] changed while it was held"
    }
  }
  puts "eco route: [expr {[llength $held] / 3}] held nets released"
}

# the pin access catalog: cells that the fix sessions added or swapped have no access points, next to the
# route's for the others, and the router's write of access points then crashes (in dbITerm::setAccessPoint), so
# the catalog is cleared and the router computes it again for every cell
proc eco_clear_pin_access {} {
  set block [ord::get_db_block]
  set last -1
  set masters [dict create]
  foreach inst [$block getInsts] {
    set last [expr {max($last, [$inst getPinAccessIdx])}]
    dict set masters [$inst getMaster] 1
    $inst setPinAccessIdx -1
  }
  dict for {master unused} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index <= $last} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
  # read after the clear, which frees the pins' own access points
  set points [$block getAccessPoints]
  foreach point $points {
    odb::dbAccessPoint_destroy $point
  }
  puts "eco route: pin access catalog cleared ([dict size $masters] masters, [llength $points] block access points)"
}
