# spare cell groups over the rows, for a later change of function in metal alone

# row pieces by their lower edge: {x0 x1 orientation} in database units
proc spare_rows {} {
  set rows [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

# macros with their halos, and placement blockages
proc spare_obstacles {} {
  global macro_halo_x macro_halo_y
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo_x [expr {round($macro_halo_x * $dbu)}]
  set halo_y [expr {round($macro_halo_y * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# the row piece under x at a row's lower edge, or an empty list
proc spare_row_piece {rows y x0 x1} {
  if {![dict exists $rows $y]} {
    return {}
  }
  foreach piece [dict get $rows $y] {
    if {[lindex $piece 0] <= $x0 && $x1 <= [lindex $piece 1]} {
      return $piece
    }
  }
  return {}
}

# the lower edge of the row that holds y
proc spare_row_of {y} {
  global spare_row_base spare_row_height
  return [expr {$spare_row_base + (($y - $spare_row_base) / $spare_row_height) * $spare_row_height}]
}

# a group's footprint, three rows tall and centred on x and y, lies on rows and clear of obstacles
proc spare_fits {x y} {
  global spare_rows spare_obstacles spare_row_height spare_half_width
  set row [spare_row_of $y]
  set x0 [expr {$x - $spare_half_width}]
  set x1 [expr {$x + $spare_half_width}]
  foreach offset {-1 0 1} {
    if {![llength [spare_row_piece $spare_rows [expr {$row + $offset * $spare_row_height}] $x0 $x1]]} {
      return 0
    }
  }
  set y0 [expr {$row - $spare_row_height}]
  set y1 [expr {$row + 2 * $spare_row_height}]
  foreach box $spare_obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# sample points along the rows, binned by the lattice radius
proc spare_samples {step_x rows_apart} {
  global spare_rows spare_row_height spare_bin
  set samples {}
  set index 0
  foreach y [lsort -integer [dict keys $spare_rows]] {
    if {[incr index] % $rows_apart} {
      continue
    }
    set centre [expr {$y + $spare_row_height / 2}]
    foreach piece [dict get $spare_rows $y] {
      lassign $piece x0 x1
      for {set x [expr {$x0 + $step_x / 2}]} {$x < $x1} {incr x $step_x} {
        lappend samples [list $x $centre]
      }
    }
  }
  return $samples
}

proc spare_bin_key {x y} {
  global spare_bin
  return "[expr {$x / $spare_bin}],[expr {$y / $spare_bin}]"
}

# samples within the radius of x and y that no group covers yet
proc spare_uncovered_near {x y} {
  global spare_bins spare_covered spare_samples spare_bin spare_radius_dbu
  set found {}
  set bx [expr {$x / $spare_bin}]
  set by [expr {$y / $spare_bin}]
  for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
    for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
      if {![dict exists $spare_bins $i,$j]} {
        continue
      }
      foreach index [dict get $spare_bins $i,$j] {
        if {[lindex $spare_covered $index]} {
          continue
        }
        lassign [lindex $spare_samples $index] sx sy
        if {abs($sx - $x) + abs($sy - $y) <= $spare_radius_dbu} {
          lappend found $index
        }
      }
    }
  }
  return $found
}

proc spare_cover {x y} {
  global spare_covered
  foreach index [spare_uncovered_near $x $y] {
    lset spare_covered $index 1
  }
}

# group centres: a lattice of diamonds over the core, each row of points half
# a pitch from the next, then groups where the lattice leaves rows uncovered
proc spare_points {phase_x phase_y} {
  global spare_rows spare_samples spare_bins spare_covered spare_radius_dbu spare_half_width spare_row_height
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set r $spare_radius_dbu
  set lx [expr {[$core xMin] + $spare_half_width}]
  set ux [expr {[$core xMax] - $spare_half_width}]
  set ly [expr {[$core yMin] + $spare_row_height * 3 / 2}]
  set uy [expr {[$core yMax] - $spare_row_height * 3 / 2}]
  set spare_covered [lrepeat [llength $spare_samples] 0]

  # lattice points, clamped into the core, which keeps their reach inside it
  set lattice {}
  set line 0
  for {set y [expr {[$core yMin] - $r + $phase_y}]} {$y < [$core yMax] + $r} {incr y $r} {
    set offset [expr {($line % 2) * $r + $phase_x}]
    for {set x [expr {[$core xMin] - 2 * $r + $offset}]} {$x < [$core xMax] + 2 * $r} {incr x [expr {2 * $r}]} {
      set cx [expr {min(max($x, $lx), $ux)}]
      set cy [expr {min(max($y, $ly), $uy)}]
      set outside [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$outside < $r} {
        lappend lattice [list $outside $cx $cy]
      }
    }
    incr line
  }

  # points on rows and clear of macros and blockages, none within half the radius of another
  set points {}
  set skipped 0
  foreach entry [lsort -integer -index 0 $lattice] {
    lassign $entry outside x y
    set crowded 0
    foreach point $points {
      if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < $r / 2} {
        set crowded 1
        break
      }
    }
    if {$crowded || ![spare_fits $x $y]} {
      incr skipped
      continue
    }
    lappend points [list $x $y]
    spare_cover $x $y
  }
  set lattice_count [llength $points]

  # the rows that the lattice left uncovered, from the west: each group goes
  # where it covers the most of them
  set step [expr {$r / 4}]
  set order {}
  set index 0
  foreach sample $spare_samples {
    lappend order [list $index {*}$sample]
    incr index
  }
  set unreached 0
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $order]] {
    lassign $entry index sx sy
    if {[lindex $spare_covered $index]} {
      continue
    }
    set best {}
    set best_count 0
    for {set dx [expr {-3 * $step}]} {$dx <= 3 * $step} {incr dx $step} {
      for {set dy [expr {-3 * $step}]} {$dy <= 3 * $step} {incr dy $step} {
        if {abs($dx) + abs($dy) > 3 * $step} {
          continue
        }
        set x [expr {$sx + $dx}]
        set y [expr {$sy + $dy}]
        if {![spare_fits $x $y]} {
          continue
        }
        set count [llength [spare_uncovered_near $x $y]]
        if {$count > $best_count} {
          set best [list $x $y]
          set best_count $count
        }
      }
    }
    if {![llength $best]} {
      lset spare_covered $index 1
      incr unreached
      continue
    }
    lappend points $best
    spare_cover {*}$best
  }
  return [list $points $lattice_count $skipped $unreached]
}

# cells and obstacles on each row, by the row's lower edge: {x0 x1}
proc spare_occupancy {} {
  global spare_obstacles spare_row_height
  set block [ord::get_db_block]
  set used [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$inst getBBox]
    for {set y [spare_row_of [$box yMin]]} {$y < [$box yMax]} {incr y $spare_row_height} {
      dict lappend used $y [list [$box xMin] [$box xMax]]
    }
  }
  foreach box $spare_obstacles {
    lassign $box x0 y0 x1 y1
    for {set y [spare_row_of $y0]} {$y < $y1} {incr y $spare_row_height} {
      dict lappend used $y [list $x0 $x1]
    }
  }
  return $used
}

# free stretches of a row between x0 and x1, on its sites
proc spare_gaps {y x0 x1} {
  global spare_rows spare_used spare_site_width
  if {![dict exists $spare_rows $y]} {
    return {}
  }
  set taken [expr {[dict exists $spare_used $y] ? [lsort -integer -index 0 [dict get $spare_used $y]] : {}}]
  set gaps {}
  foreach piece [dict get $spare_rows $y] {
    lassign $piece start end
    if {$end <= $x0 || $x1 <= $start} {
      continue
    }
    set free $start
    foreach interval $taken {
      lassign $interval left right
      if {$right <= $free || $left >= $end} {
        continue
      }
      if {$left > $free} {
        lappend gaps [list $free $left [lindex $piece 2] $start]
      }
      set free [expr {max($free, $right)}]
    }
    if {$free < $end} {
      lappend gaps [list $free $end [lindex $piece 2] $start]
    }
  }
  set site $spare_site_width
  set snapped {}
  foreach gap $gaps {
    lassign $gap left right orient start
    set left [expr {$start + (($left - $start + $site - 1) / $site) * $site}]
    set right [expr {$start + (($right - $start) / $site) * $site}]
    if {$left < $right} {
      lappend snapped [list $left $right $orient]
    }
  }
  return $snapped
}

# The group's cells go into free sites of the legal placement, widest first,
# each where its centre lies nearest the group's point. A gap of one site is
# never left beside a cell, because the placer would then move it.
proc spare_place_group {group x y} {
  global spare_cells spare_tie spare_ties spare_row_height spare_site_width spare_used spare_search
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site $spare_site_width

  set cells {}
  foreach {kind master_name count} $spare_cells {
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [list spare_${group}_${kind}_$n $master_name]
    }
  }
  for {set n 0} {$n < $spare_ties} {incr n} {
    lappend cells [list spare_${group}_tie_$n $spare_tie]
  }
  set sized {}
  foreach cell $cells {
    set master [$db findMaster [lindex $cell 1]]
    if {$master eq "NULL"} {
      error "no spare master [lindex $cell 1]"
    }
    lappend sized [list {*}$cell $master [$master getWidth]]
  }

  set row [spare_row_of $y]
  set insts {}
  foreach cell [lsort -integer -decreasing -index 3 $sized] {
    lassign $cell name master_name master width
    set best {}
    for {set line 0} {$line <= $spare_search / $spare_row_height} {incr line} {
      set reach [expr {$line * $spare_row_height}]
      if {[llength $best] && $reach >= [lindex $best 0]} {
        break
      }
      foreach row_y [lsort -unique [list [expr {$row - $reach}] [expr {$row + $reach}]]] {
        set centre_y [expr {$row_y + $spare_row_height / 2}]
        foreach gap [spare_gaps $row_y [expr {$x - $spare_search}] [expr {$x + $spare_search}]] {
          lassign $gap g0 g1 orient
          set room [expr {$g1 - $g0 - $width}]
          if {$room < 0 || $room == $site} {
            continue
          }
          set left [expr {$g0 + (($x - $width / 2 - $g0) / $site) * $site}]
          set left [expr {min(max($left, $g0), $g1 - $width)}]
          if {$left - $g0 == $site} {
            set left [expr {$room >= 3 * $site ? $left + $site : $g0}]
          }
          if {$g1 - $left - $width == $site} {
            set left [expr {$left - $g0 >= 3 * $site ? $left - $site : $g0}]
          }
          set cost [expr {abs($left + $width / 2 - $x) + abs($centre_y - $y)}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $left $row_y $orient]
          }
        }
      }
    }
    if {![llength $best]} {
      error "no free sites for $name within [expr {$spare_search / 1000.0}] um"
    }
    lassign $best cost left row_y orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $left $row_y
    # Fixed, because the clock tree stage's repair moved ties under dont_touch,
    # and the cells on their nets after them, up to 25 um from their group.
    $inst setPlacementStatus FIRM
    dict lappend spare_used $row_y [list $left [expr {$left + $width}]]
    lappend insts $inst
  }
  return $insts
}

# every input to a tie of its group, the ties sharing the pins about equally
proc spare_tie_group {group insts} {
  global spare_ties
  set block [ord::get_db_block]
  set ties {}
  set loads {}
  foreach inst $insts {
    if {[regexp "^spare_${group}_tie_" [$inst getName]]} {
      lappend ties $inst
    }
  }
  set nets {}
  set pins [dict create]
  foreach tie [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ties] {
    # A net named as its tie, as the instance is, leaves the tie's loads
    # unannotated when the timer reads the extracted parasitics.
    set net [odb::dbNet_create $block [regsub {_tie_} [$tie getName] _low_]]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend nets $net
    dict set pins $net 0
  }
  foreach inst $insts {
    if {[lsearch -exact $ties $inst] >= 0} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set net [lindex [lsort -integer -stride 2 -index 1 $pins] 0]
    foreach iterm $inputs {
      $iterm connect $net
    }
    dict incr pins $net [llength $inputs]
  }
  return $nets
}

# the groups of a level, left under dont_touch through every later repair
proc insert_spares {} {
  global spare_rows spare_obstacles spare_samples spare_bins spare_bin spare_radius_dbu spare_half_width
  global spare_row_base spare_row_height spare_site_width spare_radius spare_cells spare_tie spare_ties
  global spare_used spare_search
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]

  set first_row [lindex [$block getRows] 0]
  set site [$first_row getSite]
  set spare_site_width [$site getWidth]
  set spare_row_height [$site getHeight]
  set spare_row_base [[$block getCoreArea] yMin]
  set spare_rows [spare_rows]
  set spare_obstacles [spare_obstacles]
  set spare_radius_dbu [expr {round($spare_radius * $dbu)}]
  set spare_bin $spare_radius_dbu
  set spare_search [expr {round(12 * $dbu)}]

  # a group's width on three rows, with a site to spare on either side
  set width 0
  set count 0
  foreach {kind master_name number} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no spare master $master_name"
    }
    incr width [expr {$number * [$master getWidth]}]
    incr count $number
  }
  incr width [expr {$spare_ties * [[$db findMaster $spare_tie] getWidth]}]
  incr count $spare_ties
  set spare_half_width [expr {($width / 3 + 2 * $spare_site_width) / 2}]

  # samples 1.6 um apart along every sixth row
  set spare_samples [spare_samples [expr {round(1.6 * $dbu)}] 6]
  set spare_bins [dict create]
  set index 0
  foreach sample $spare_samples {
    dict lappend spare_bins [spare_bin_key {*}$sample] $index
    incr index
  }

  # the lattice's phase with the fewest groups
  set best {}
  foreach phase_y {0 0.25 0.5 0.75} {
    foreach phase_x {0 0.5 1 1.5} {
      set result [spare_points [expr {round($phase_x * $spare_radius_dbu)}] [expr {round($phase_y * $spare_radius_dbu)}]]
      if {![llength $best] || [llength [lindex $result 0]] < [llength [lindex $best 0]]} {
        set best $result
        set best_phase [list $phase_x $phase_y]
      }
    }
  }
  lassign $best points lattice_count skipped unreached
  puts [format "spares: lattice of %.1f um, phase %s of the radius, %d points on rows, %d skipped, %d groups to fill gaps" \
    $spare_radius $best_phase $lattice_count $skipped [expr {[llength $points] - $lattice_count}]]
  if {$unreached} {
    puts "spares: $unreached row samples have no place for a group within reach"
  }

  # groups join the placement group of a fence that they stand in
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set spare_used [spare_occupancy]
  set names {}
  set nets {}
  set group 0
  foreach point $points {
    lassign $point x y
    set insts [spare_place_group $group $x $y]
    lappend nets {*}[spare_tie_group $group $insts]
    foreach fence $fences {
      lassign $fence placement_group fx0 fy0 fx1 fy1
      if {$fx0 <= $x && $x < $fx1 && $fy0 <= $y && $y < $fy1} {
        foreach inst $insts {
          $placement_group addInst $inst
        }
        break
      }
    }
    foreach inst $insts {
      lappend names [$inst getName]
    }
    incr group
  }
  set_dont_touch [get_cells $names]
  set_dont_touch [get_nets [lmap net $nets {$net getName}]]
  puts [format "spares: %d groups of %d cells, %d cells and %d tie nets added" $group $count [llength $names] [llength $nets]]
  return $names
}
