# WELL REACH OF THE TAPS
# A row's cells sit on two wells, one at each of its edges, and the row that
# shares an edge shares that well. A tap serves both wells of its own row,
# and the well of a neighbour row on the edge that they share, as far as the
# rows on either side of that edge run on without a break. well_gaps returns
# every row and edge where some point of the row lies further than the limit
# from the nearest tap on that well, as {row edge worst_um x_um}, x being
# the worst point.

proc row_pieces {} {
  set block [ord::get_db_block]
  set pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend pieces [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $pieces
}

proc tap_centres {} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    dict lappend taps [$box yMin] $x
    dict lappend taps [$box yMax] $x
  }
  return $taps
}

proc well_gaps {limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set limit [expr {$limit * $dbu}]
  set pieces [row_pieces]
  set taps [tap_centres]

  # rows on each edge, merged into stretches of unbroken well
  set edges {}
  foreach piece $pieces {
    lassign $piece row x1 y1 x2 y2
    dict lappend edges $y1 [list $x1 $x2]
    dict lappend edges $y2 [list $x1 $x2]
  }
  set stretches {}
  dict for {edge spans} $edges {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {[llength $merged] && $x1 <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $x2)}]
      } else {
        lappend merged [list $x1 $x2]
      }
    }
    dict set stretches $edge $merged
  }

  set gaps {}
  foreach piece $pieces {
    lassign $piece row x1 y1 x2 y2
    foreach edge [list $y1 $y2] side {bottom top} {
      set stretch ""
      foreach span [dict get $stretches $edge] {
        if {[lindex $span 0] <= $x1 && $x2 <= [lindex $span 1]} {
          set stretch $span
          break
        }
      }
      lassign $stretch s1 s2
      set near {}
      if {[dict exists $taps $edge]} {
        foreach x [dict get $taps $edge] {
          if {$x >= $s1 && $x <= $s2} {
            lappend near $x
          }
        }
      }
      set near [lsort -integer -unique $near]
      if {![llength $near]} {
        lappend gaps [list $row $side 1e9 [expr {($x1 + $x2) / 2.0 / $dbu}]]
        continue
      }
      # worst point: an end of the row or a midpoint between two taps
      set candidates [list $x1 $x2]
      foreach a [lrange $near 0 end-1] b [lrange $near 1 end] {
        set middle [expr {($a + $b) / 2}]
        if {$middle > $x1 && $middle < $x2} {
          lappend candidates $middle
        }
      }
      set worst 0
      set worst_x $x1
      foreach x $candidates {
        set distance 1e18
        foreach tap $near {
          set distance [expr {min($distance, abs($x - $tap))}]
        }
        if {$distance > $worst} {
          set worst $distance
          set worst_x $x
        }
      }
      if {$worst > $limit} {
        lappend gaps [list $row $side [expr {$worst / double($dbu)}] [expr {$worst_x / double($dbu)}]]
      }
    }
  }
  return $gaps
}

# TAP PLACEMENT
# Rows are taken from the bottom up. Each row piece gets the fewest taps
# that bring every point of its lower well within reach, counting the taps
# of the row below that share the well; the row above then does the same
# for the edge between them. Long rows so get taps in every second row at
# twice the reach, and a stack of short rows in a channel gets one tap in
# every second row. A last pass adds a tap wherever a well is still short,
# as where the row above stops under a macro.
proc place_taps {master_name reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set reach [expr {round($reach * $dbu)}]
  set count 0

  set by_row {}
  foreach piece [row_pieces] {
    dict lappend by_row [lindex $piece 2] $piece
  }
  set placed {}
  foreach bottom [lsort -integer [dict keys $by_row]] {
    foreach piece [dict get $by_row $bottom] {
      lassign $piece row x1 y1 x2 y2
      set site [[$row getSite] getWidth]
      set first [expr {$x1 + $width / 2}]
      set last [expr {$x2 - $width + $width / 2}]
      # a piece narrower than a tap holds no cell either
      if {$last < $first} {
        odb::dbRow_destroy $row
        continue
      }
      set near {}
      if {[dict exists $placed $y1]} {
        foreach x [dict get $placed $y1] {
          if {$x >= $x1 - $reach && $x <= $x2 + $reach} {
            lappend near $x
          }
        }
      }
      set near [lsort -integer $near]

      # cover [x1, x2] from the left: the first point out of reach gets a
      # tap as far right as still covers it
      set point $x1
      while {$point <= $x2} {
        set furthest ""
        foreach x $near {
          if {abs($x - $point) <= $reach} {
            set furthest $x
          }
        }
        if {$furthest ne ""} {
          set point [expr {$furthest + $reach + 1}]
          continue
        }
        set centre [expr {min($point + $reach, $last)}]
        set left [expr {$x1 + (($centre - $width / 2 - $x1) / $site) * $site}]
        set centre [expr {$left + $width / 2}]
        if {abs($centre - $point) > $reach} {
          set left [expr {$left + $site}]
          set centre [expr {$left + $width / 2}]
        }
        set inst [odb::dbInst_create $block $master "TAP_[incr count]"]
        $inst setOrient [$row getOrient]
        $inst setLocation $left $y1
        $inst setPlacementStatus LOCKED
        lappend near $centre
        set near [lsort -integer $near]
        dict lappend placed $y1 $centre
        dict lappend placed $y2 $centre
      }
    }
  }

  # wells that the row above leaves uncovered
  for {set pass 0} {$pass < 8} {incr pass} {
    set gaps [well_gaps [expr {double($reach) / $dbu}]]
    if {![llength $gaps]} {
      break
    }
    set done {}
    foreach gap $gaps {
      lassign $gap row side worst x
      if {[dict exists $done $row]} {
        continue
      }
      dict set done $row 1
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set left [expr {round($x * $dbu) - $width / 2}]
      set left [expr {max([$box xMin], min([$box xMax] - $width, $left))}]
      set left [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]
      set inst [odb::dbInst_create $block $master "TAP_[incr count]"]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus LOCKED
    }
  }
  return $count
}
