# ----------------------------------------------------------------------------
# legalize_lib.tcl
# Procedures that prepare repaired cells for legalization
# ----------------------------------------------------------------------------

# The macro outlines widened by their halos, as {x0 y0 x1 y1} in DBU.
proc macro_keepouts {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]
      set y0 [expr {$y0 - [$halo yMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]
      set y1 [expr {$y1 + [$halo yMax]}]
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  return $boxes
}

proc inside_keepout {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Repair puts buffers along a net's route, which can lie over a macro, where
# no row is: the detailed placer then fails with DPL-0036 or moves them up
# to its whole search range. Each such cell goes to the nearest point just
# outside the keep-outs and inside the core, and the legalizer places it from
# there. Returns the number of cells moved.
proc move_off_macros {block insts} {
  set boxes [macro_keepouts $block]
  set core [$block getCoreArea]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach inst $insts {
    if {[$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![inside_keepout $boxes $cx $cy]} {
      continue
    }
    set best {}
    set best_distance {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {!($cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1)} {
        continue
      }
      foreach point [list \
          [list [expr {$x0 - $margin - $width}] $cy] [list [expr {$x1 + $margin + $width}] $cy] \
          [list $cx [expr {$y0 - $margin - $height}]] [list $cx [expr {$y1 + $margin + $height}]]] {
        lassign $point px py
        set px [expr {min(max($px, [$core xMin] + $width), [$core xMax] - $width)}]
        set py [expr {min(max($py, [$core yMin] + $height), [$core yMax] - $height)}]
        if {[inside_keepout $boxes $px $py]} {
          continue
        }
        set distance [expr {abs($px - $cx) + abs($py - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best [list $px $py]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      puts "legalize: no free point beside the macro under [$inst getName]"
      continue
    }
    lassign $best px py
    $inst setLocation [expr {$px - $width / 2}] [expr {$py - $height / 2}]
    incr moved
  }
  return $moved
}

# Each cell's master and location, to find afterwards what a repair changed.
proc placement_snapshot {block} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# The cells added since the snapshot.
proc added_cells {block before} {
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

# Legalizes the cells that a repair added or resized while every other
# placed cell is locked, so that only those move; the others are placed
# again afterwards. New cells keep one site free on each side while they are
# legalized (an ECO probe on the first routed layout left a register's pin
# without an access point, DRT-1231, beside new cells), and tie cells keep
# theirs against npc.2. All padding is taken off again: diodes and fill,
# which have no poly or npc, may abut a tie cell.
proc legalize_changed {block before tie_master} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tie_master && ![$inst isFixed]} {
      dpl::set_padding_inst $inst 1 1
      lappend ties $inst
    }
  }
  set added [added_cells $block $before]
  foreach inst $added {
    dpl::set_padding_inst $inst 1 1
  }
  puts "legalize: [move_off_macros $block $added] new cells moved off the macros"
  if {[catch {detailed_placement} message]} {
    puts "legalize: $message, legalizing again with a wider search"
    detailed_placement -max_displacement {2000 400}
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [concat $ties $added] {
    dpl::set_padding_inst $inst 0 0
  }
}

# The cells whose master or location differs from the snapshot, new ones
# included.
proc changed_cells {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    lappend changed $inst
  }
  return $changed
}
