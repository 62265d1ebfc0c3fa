source [file dirname [info script]]/setup.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/corners.tcl
source $flow_dir/routing.tcl

# A change of function on the routed base, in metal alone: spare cells and
# tie cells of the base are joined to nets, and only the nets so touched are
# routed again. No cell is added, removed, moved or resized.
read_physical
read_corners $repair_corners
read_db $::env(BASE_DB)
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}
set stage 12_metal
source $flow_dir/timing_tree.tcl

set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# the edits use these
set touched_nets {}
set used_spares [dict create]

# names as in the RTL, with the database's escapes on brackets
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "the base has no cell $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$name/$pin is on no net"
  }
  return [$iterm getNet]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the base has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block metal_port_[regsub -all {[][]} $name _]]
    $bterm connect $net
  }
  return $net
}

# the net that a pin drives, made if the pin drives nothing yet
proc output_net {inst pin} {
  global touched_nets
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    free $inst
    set net [odb::dbNet_create [ord::get_db_block] metal_[$inst getName]_$pin]
    $iterm connect $net
  }
  lappend touched_nets [$net getName]
  return $net
}

# Spares, their tie nets and the revision byte's cells are dont_touch, which
# bars a change of their pins, so each is freed for its edit and kept again
# once every edit is made.
set freed {}

proc free {object} {
  global freed
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend freed $object
  }
}

proc attach {inst pin net} {
  global touched_nets
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[$inst getMaster] getName] has no pin $pin"
  }
  free $inst
  free $net
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    free $old
    lappend touched_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched_nets [$net getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the nearest unused spare of a kind to a point, by its group's name
proc take_spare_at {kind x y what} {
  global used_spares
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match "spare_*_${kind}_*" $name] || [dict exists $used_spares $name]} {
      continue
    }
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no unused spare $kind is left"
  }
  dict set used_spares [$best getName] $what
  puts [format "$::stage: %s for %s, %.1f um away" [$best getName] $what \
    [expr {$best_distance / double([$::block getDbUnitsPerMicron])}]]
  return $best
}

proc take_spare {kind near} {
  lassign [centre $near] x y
  return [take_spare_at $kind $x $y [$near getName]]
}

proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

global_route -start_incremental
source $::env(METAL_EDITS)
foreach object [lsort -unique $freed] {
  $object setDoNotTouch 1
}

set removed 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "$stage: [dict size $used_spares] spare cells used, wires of $removed nets removed"
global_route -end_incremental -congestion_report_file $results/metal/$stage.congestion.rpt
detailed_route -output_drc $results/metal/$stage.drc.rpt -droute_end_iter $detail_route_iterations \
  -droute_time_limit $detail_route_seconds -verbose 1
set antenna_violations [check_antennas -report_file $results/metal/$stage.antenna.rpt]

# the base layers stand as they were
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    lappend changed "added $name"
  } elseif {[dict get $cells_before $name] ne $now} {
    lappend changed "changed $name"
  }
  dict unset cells_before $name
}
foreach name [dict keys $cells_before] {
  lappend changed "removed $name"
}
if {[llength $changed]} {
  error "the change touched the base layers: [join [lrange $changed 0 19] {, }]"
}

check_placement -verbose
global_connect
check_supplies

set final $results/metal
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $final/$design.v
write_sdc $final/$design.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.spef
read_corner_spef $repair_corners $final/$design.spef
set results $final
report_stage $stage
report_corners $stage $repair_corners
report_routing $stage $final/$stage.drc.rpt $antenna_violations
