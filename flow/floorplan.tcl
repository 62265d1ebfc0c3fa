source [file dirname [info script]]/setup.tcl
source $flow_dir/checks.tcl

read_physical
read_timing slow
read_verilog $::env(NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]

# cells kept for a later change of metal, though some drive nothing
foreach {pattern count} $kept_cells {
  set kept {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend kept [$inst getName]
    }
  }
  if {[llength $kept] != $count} {
    error "kept cells $pattern: found [llength $kept], planned $count"
  }
  set_dont_touch [get_cells $kept]
  puts "floorplan: $count cells $pattern kept"
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# outline
if {$level eq "lsq_bank"} {
  # flops count as the scan flops that replace them after the floorplan
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
      continue
    }
    if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
      set master [$db findMaster SDFHx${drive}_$suffix]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
  }

  # taps: two end caps a row, and rows alternate their taps at the tap distance
  set tap_area [master_area [$db findMaster $tap_master]]
  set taps 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set core_total [expr {($cell_area + $macro_area + $taps * $tap_area) / $start_utilization}]
    set die_height [snap_up [expr {sqrt($core_total * $core_aspect) + 2 * $core_margin_y}] $height_step]
    if {[info exists die_outline]} {
      lassign $die_outline die_width die_height
    }
    set core_height [expr {$die_height - 2 * $core_margin_y}]
    if {![info exists die_outline]} {
      set die_width [snap_up [expr {$core_total / $core_height + 2 * $core_margin_x}] $width_step]
    }
    set core_width [expr {$die_width - 2 * $core_margin_x}]
    set taps [expr {round($core_height / 0.27) * (2 + ceil($core_width / (2 * $tap_distance)))}]
  }
  puts [format "outline: cells %.1f um2, macros %.1f um2, taps %.1f um2" $cell_area $macro_area [expr {$taps * $tap_area}]]
  puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
  set utilization [expr {($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]
  puts [format "outline: utilization %.1f%%" [expr {100 * $utilization}]]
  if {[info exists max_start_utilization] && $utilization > $max_start_utilization} {
    error [format "utilization %.1f%% over the %.0f%% allowed" [expr {100 * $utilization}] [expr {100 * $max_start_utilization}]]
  }

  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
} else {
  # revision b first: two partition rows, the spine and the north strip, on the cut grid
  set partition_master [$db findMaster lsq_bank]
  set partition_width [microns [$partition_master getWidth]]
  set partition_height [microns [$partition_master getHeight]]
  set height_b [snap_up [expr {2 * $core_margin + 2 * $partition_height + $spine_height + $north_strip_min}] $cut_step]
  set north_strip [expr {$height_b - 2 * $core_margin - 2 * $partition_height - $spine_height}]

  # revision a adds the south strip, at least a tenth of its height
  set cut [snap_up [expr {$height_b * $cut_fraction / (1 - $cut_fraction)}] $cut_step]
  set height_a [expr {$height_b + $cut}]
  set die_width [expr {round($aspect * $height_a / $width_step) * $width_step}]
  set columns [expr {$die_width - 2 * $core_margin - 4 * $partition_width - 3 * $channel_width}]
  set west_column [expr {round($columns * $west_share / $width_step) * $width_step}]
  set east_column [expr {$columns - $west_column}]
  puts [format "outline: partition %.3f x %.3f um, north strip %.3f um, cut %.3f um" $partition_width $partition_height $north_strip $cut]
  puts [format "outline: revision a %.3f x %.3f um, revision b %.3f x %.3f um" $die_width $height_a $die_width $height_b]
  puts [format "outline: west column %.3f um, east column %.3f um" $west_column $east_column]
  if {$west_column < $west_column_min || $east_column < $east_column_min} {
    error "columns too narrow for the port logic"
  }

  # revision b keeps revision a's coordinates, so the die starts at the cut
  set die_top $height_a
  set die_bottom [expr {$revision eq "b" ? $cut : 0.0}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 $die_bottom $die_width $die_top] \
    -core_area [list $core_margin [expr {$die_bottom + $core_margin}] [expr {$die_width - $core_margin}] [expr {$die_top - $core_margin}]]
}
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]

# macros
proc only_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro query $master_name $pattern found [llength $found] instances"
  }
  return [lindex $found 0]
}

if {$level eq "lsq_bank"} {
  set store_data [only_macro fakeregfile_128x64 $store_data_pattern]
  set store_tag [only_macro fakeregfile_64x64 $store_tag_pattern]
  set load_tag [only_macro fakeregfile_64x64 $load_tag_pattern]

  # pins of the register files are on their left edge: the east ones stay R0, the west one is mirrored
  set macro_width [microns [[$store_data getMaster] getWidth]]
  set store_data_height [microns [[$store_data getMaster] getHeight]]
  set east_x [expr {$core_ux - $macro_width}]
  set bottom_y [snap_up $core_ly 0.048]
  set store_tag_y [snap_up [expr {$bottom_y + $store_data_height + $macro_stack_gap}] 0.048]
  place_macro -macro_name [$store_data getName] -location [list $east_x $bottom_y] -orientation R0 -exact
  place_macro -macro_name [$store_tag getName] -location [list $east_x $store_tag_y] -orientation R0 -exact
  place_macro -macro_name [$load_tag getName] -location [list $core_lx $bottom_y] -orientation MY -exact
  set macro_orientations [dict create [$store_data getName] R0 [$store_tag getName] R0 [$load_tag getName] MY]

  set edge_pins [list [list north $pin_layers $pin_end_margin [expr {$die_width - $pin_end_margin}] $clock_port $pin_groups]]
} else {
  # banks 0 to 3 west to east in the south row, 4 to 7 in the north row, mirrored to face the spine
  set macro_orientations [dict create]
  set south_y [expr {$cut + $core_margin}]
  set north_y [expr {$south_y + $partition_height + $spine_height}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lsq_bank"} {
      continue
    }
    if {![regexp {([0-9]+)$} [$inst getName] -> bank]} {
      error "partition [$inst getName] has no bank number"
    }
    set x [expr {$core_lx + $west_column + ($bank % 4) * ($partition_width + $channel_width)}]
    if {$bank < 4} {
      set y $south_y
      set orientation R0
    } else {
      set y $north_y
      set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    dict set macro_orientations [$inst getName] $orientation
  }
  if {[dict size $macro_orientations] != $partition_count} {
    error "found [dict size $macro_orientations] partitions, planned $partition_count"
  }

  # side pins stay above the cut, so they keep their place in both revisions
  set side_from [expr {$cut + $pin_end_margin}]
  set side_to [expr {$height_a - $pin_end_margin}]
  set edge_pins [list \
    [list west $side_pin_layers $side_from $side_to {} $west_groups] \
    [list east $side_pin_layers $side_from $side_to {} $east_groups] \
    [list north $end_pin_layers $pin_end_margin [expr {$die_width - $pin_end_margin}] $clock_port $north_groups] \
    [list south $end_pin_layers $pin_end_margin [expr {$die_width - $pin_end_margin}] {} $south_groups]]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros $macro_orientations

# pins
proc track_positions {layer_name vertical} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  if {$vertical} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  return [list [microns [lindex $positions 0]] [microns [expr {[lindex $positions 1] - [lindex $positions 0]}]]]
}

# ports of the groups in order, spread evenly over one stretch of an edge
proc place_edge_pins {side layers groups from to centre_port} {
  global placed_ports
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set vertical [expr {$side eq "north" || $side eq "south"}]
  set edge [microns [dict get [list north [$die yMax] south [$die yMin] east [$die xMax] west [$die xMin]] $side]]

  set ports {}
  foreach group $groups {
    foreach pattern $group {
      set names {}
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && ![info exists placed_ports($name)] && $name ne $centre_port} {
          lappend names $name
        }
      }
      if {![llength $names]} {
        error "pin pattern $pattern matches no port"
      }
      foreach name [lsort -dictionary $names] {
        lappend ports $name
        set placed_ports($name) $side
      }
    }
  }

  set slots [expr {[llength $ports] + ($centre_port ne "" ? 1 : 0)}]
  set pitch [expr {($to - $from) / double($slots)}]
  set centre_slot [expr {$centre_port ne "" ? $slots / 2 : -1}]
  set index 0
  for {set slot 0} {$slot < $slots} {incr slot} {
    set position [expr {$from + ($slot + 0.5) * $pitch}]
    if {$slot == $centre_slot} {
      set name $centre_port
      set position [expr {($from + $to) / 2.0}]
      set layer [lindex $layers 0]
      set placed_ports($name) $side
    } else {
      set name [lindex $ports $index]
      set layer [lindex $layers [expr {$index % [llength $layers]}]]
      incr index
    }
    lassign [track_positions $layer $vertical] first step
    set position [expr {$first + round(($position - $first) / $step) * $step}]
    if {$vertical} {
      set location [list $position $edge]
    } else {
      set location [list $edge $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
  puts [format "pins: %d on the %s edge over %.1f um, %.3f um apart" $slots $side [expr {$to - $from}] $pitch]
}

foreach edge $edge_pins {
  lassign $edge side layers from to centre_port groups
  place_edge_pins $side $layers $groups $from $to $centre_port
}
foreach bterm [$block getBTerms] {
  if {![info exists placed_ports([$bterm getName])]} {
    error "port [$bterm getName] has no edge"
  }
}

# taps, which also cut the rows around the macros
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# room for hold buffers on the register file inputs, beside their pin edges
# A tap under a partial blockage makes the placement check fail, so each strip slides away from its macro until it clears the taps.
proc clear_of_taps {box taps} {
  foreach tap $taps {
    if {[lindex $box 0] < [lindex $tap 2] && [lindex $tap 0] < [lindex $box 2] && [lindex $box 1] < [lindex $tap 3] && [lindex $tap 1] < [lindex $box 3]} {
      return 0
    }
  }
  return 1
}

if {$level eq "lsq_bank"} {
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      lappend taps [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  foreach inst [list $store_data $store_tag $load_tag] {
    set box [$inst getBBox]
    set ly [microns [$box yMin]]
    set uy [microns [$box yMax]]
    set side [expr {[$inst getOrient] eq "R0" ? -1 : 1}]
    set edge [microns [expr {$side < 0 ? [$box xMin] : [$box xMax]}]]
    for {set shift 0} {$shift < 200} {incr shift} {
      set near [expr {$edge + $side * ($macro_halo_x + $shift * 0.054)}]
      set far [expr {$near + $side * $hold_strip_width}]
      set strip [list [expr {min($near, $far)}] $ly [expr {max($near, $far)}] $uy]
      if {[clear_of_taps $strip $taps]} {
        break
      }
    }
    create_blockage -region $strip -max_density $hold_strip_density
  }
}

# revision b has no south strip, so a fence over the west column below the
# spine keeps the core-side logic near the spine
if {$level eq "lsq_top" && $revision eq "b"} {
  set west_edge [[$block getCoreArea] xMax]
  set spine_bottom [[$block getCoreArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lsq_bank"} {
      set box [$inst getBBox]
      set west_edge [expr {min($west_edge, [$box xMin])}]
      set spine_bottom [expr {min($spine_bottom, [$box yMax])}]
    }
  }
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block apb_unit]
  set halo [expr {round($macro_halo_x * [$block getDbUnitsPerMicron])}]
  odb::dbBox_create $region [$core xMin] [$core yMin] [expr {$west_edge - $halo}] $spine_bottom
  set group [odb::dbGroup_create $region apb_unit]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $apb_unit_patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "floorplan: $members cells held to the west column"

  # The resolver's output registers go to the north strip, beside the ROB's.
  # Left free they settled in the spine, where global routing stretched their
  # clock by 200 ps over the tree's estimate. The region is inclusive, so the
  # strip's other logic may stay.
  set north_row_top [[$block getCoreArea] yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lsq_bank"} {
      set north_row_top [expr {max($north_row_top, [[$inst getBBox] yMax])}]
    }
  }
  set region [odb::dbRegion_create $block resolver_output]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] [expr {$north_row_top + $halo}] [$core xMax] [$core yMax]
  set group [odb::dbGroup_create $region resolver_output]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $north_strip_patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "floorplan: $members cells held to the north strip"
}

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
