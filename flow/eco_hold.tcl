# the fix stage's route of the nets that its sessions changed (flow/eco_route.tcl): the other nets' wires are held
# as special wiring while the detailed router runs, and the pin access catalog is computed again

# the routing of every net except the given ones and their neighbours, held as special wiring while the router
# runs, so that the router routes only those nets and treats the other wires as fixed shapes; without it the
# router routes every window of the block again in each pass (44 minutes a pass at 8 threads on the fifth pass)
# and can stop on pins of nets that were not changed (DRT-1231); returns the list of held nets and their wires,
# which eco_release_wires gives back unchanged
# a net with a shape in one of the boxes (each x0 y0 x1 y1 in database units) stays a routed net that the router
# may mend: the router checks no end-of-line rule at the line end of a fixed shape, and in the first whole run
# of the stage (from a clean checkout at commit 5d72077) a new net ended beside such a line end on M5, which
# sign-off's routing and DRC checks found (Lef58EolKeepOut and M5.S.2); the boxes are the changed nets' guides
# with a margin, far wider than any spacing rule's reach
proc eco_hold_wires {keep boxes} {
  set block [ord::get_db_block]
  set routed [dict create]
  foreach net $keep {
    dict set routed $net 1
  }
  # the boxes by tile, so that a shape is compared only with the boxes of the tiles that it touches
  set tile [expr {5 * [$block getDbUnitsPerMicron]}]
  set tiles [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
      for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
        dict lappend tiles $tx,$ty $box
      }
    }
  }
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held {}
  set shapes 0
  set near 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $routed $net]} {
      continue
    }
    set specs {}
    set inside 0
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        if {!$inside} {
          for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile && !$inside} {incr tx} {
            for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile && !$inside} {incr ty} {
              if {[dict exists $tiles $tx,$ty]} {
                foreach box [dict get $tiles $tx,$ty] {
                  lassign $box bx0 by0 bx1 by1
                  if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
                    set inside 1
                    break
                  }
                }
              }
            }
          }
        }
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend specs [list $via $x $y]
        } else {
          lappend specs [list [$shape getTechLayer] $x0 $y0 $x1 $y1]
        }
      }
    }
    if {$inside} {
      incr near
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach spec $specs {
      if {[llength $spec] == 3} {
        lassign $spec via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $spec layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
      incr shapes
    }
    # the router reads no wire of a special net, and a special net's guides stop it (DRT-0218)
    lappend held $net $wire [$wire count]
    $wire detach
    $net clearGuides
    $net setSpecial
  }
  puts "eco route: [expr {[llength $held] / 3}] nets held with $shapes shapes, $near routed nets beside the changed nets left to the router"
  return $held
}

# the changed nets' guides, each widened by the margin (in microns) on every side, as boxes for eco_hold_wires
proc eco_guide_boxes {nets margin} {
  set block [ord::get_db_block]
  set grow [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      lappend boxes [list [expr {max(0, [$rect xMin] - $grow)}] [expr {max(0, [$rect yMin] - $grow)}] \
        [expr {[$rect xMax] + $grow}] [expr {[$rect yMax] + $grow}]]
    }
  }
  if {[llength $boxes] == 0 && [llength $nets] > 0} {
    utl::error FLW 946 "the nets to route have no guides"
  }
  return $boxes
}

proc eco_release_wires {held} {
  foreach {net wire count} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    if {[$wire count] != $count} {
      utl::error FLW 947 "the wire of [$net getName] changed while it was held"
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
