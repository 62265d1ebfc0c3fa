# macro legality
proc check_macros {{orientations {}}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[dict size $orientations]} {
      if {![dict exists $orientations $name]} {
        lappend faults "$name has no planned orientation"
      } elseif {[$inst getOrient] ne [dict get $orientations $name]} {
        lappend faults "$name is [$inst getOrient], planned [dict get $orientations $name]"
      }
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[dict size $orientations] && [llength $macros] != [dict size $orientations]} {
    lappend faults "found [llength $macros] macros, planned [dict size $orientations]"
  }
  if {[llength $faults]} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "macros: [llength $macros] placed legally"
}

# every supply pin on a net of its kind
proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ne "POWER" && $kind ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
      }
    }
  }
  if {[llength $faults]} {
    error "supply pins not on their nets ([llength $faults]):\n[join [lrange $faults 0 19] \n]"
  }
  puts "supplies: every supply pin is on its net"
}

# constraints must match and cover the design
proc check_constraints {sdc_log} {
  set log [open $sdc_log]
  set text [read $log]
  close $log
  set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no objects).*$} $text]
  if {[llength $unmatched]} {
    error "constraints that match nothing:\n[join $unmatched \n]"
  }
  set gaps {}
  foreach entry [setup_warnings] {
    lassign $entry warning names
    lappend gaps [string trim "$warning [lrange $names 0 4]"]
  }
  if {[llength $gaps]} {
    error "constraint gaps:\n[join $gaps \n]"
  }
  puts "constraints: every endpoint constrained, every object matched"
}

# the warnings of check_setup with the objects listed under each, less the
# pins of spare cells, whose clock and inputs are tied
proc setup_warnings {} {
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  }
  set sections {}
  foreach line [split $report \n] {
    if {[regexp {^Warning: } $line]} {
      lappend sections [list $line {}]
    } elseif {[llength $sections] && [regexp {^\s+(\S+)$} $line -> name]} {
      lset sections end 1 [concat [lindex $sections end 1] [list $name]]
    }
  }

  set spares [spare_cell_names]
  set spare_pins 0
  set warnings {}
  foreach section $sections {
    lassign $section warning names
    set left {}
    foreach name $names {
      if {[regexp {^(.*)/[^/]+$} $name -> inst_name] && [dict exists $spares $inst_name]} {
        incr spare_pins
      } else {
        lappend left $name
      }
    }
    if {[llength $left] || ![llength $names]} {
      lappend warnings [list $warning $left]
    }
  }
  if {$spare_pins} {
    puts "constraints: $spare_pins pins of [dict size $spares] spare cells left out"
  }
  return $warnings
}

# spare cells, by the names that the flow gives them, and their masters
proc spare_cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_[0-9]+_[a-z0-9]+_[0-9]+$} [$inst getName]]} {
      dict set names [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $names
}
