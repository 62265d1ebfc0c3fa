source [file dirname [info script]]/setup.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/corners.tcl
source $flow_dir/routing.tcl

# The first round mends the routed database by sign-off's extraction of it. A
# further round mends the last one by this flow's extraction of it, because
# the wires that a round routes again can break a limit.
set stage $::env(STAGE)
if {$stage eq "10_eco"} {
  set round 1
  set source 9_route_detail
} elseif {[regexp {^10_eco_([0-9]+)$} $stage -> round] && $round >= 2} {
  set source [expr {$round == 2 ? "10_eco" : "10_eco_[expr {$round - 1}]"}]
} else {
  error "no ECO round is named $stage"
}

read_physical
read_corners $repair_corners
read_db $results/$source.odb
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

# The extracted wires are read ahead of the constraints, because the port
# budgets' reference pin is the register nearest the mean clock arrival when
# they are read. Chosen on the database alone, revision b's pin lay 17 ps
# ahead of the mean at SS, and its west inputs read 20 ps better than at
# sign-off.
if {$round == 1} {
  foreach {corner signoff_corner} $signoff_corners {
    read_spef -corner $corner $results/eco/signoff/parasitics/$signoff_corner.spef
  }
} else {
  read_corner_spef $repair_corners $results/$source.spef
}

# Output budgets as sign-off times them
# Sign-off takes an output's reference pin at its late arrival for setup and
# its early arrival for hold, with no common path credit. This timer takes the
# pin as a capturing clock pin (early for setup, late for hold, with credit),
# which read the verdict outputs 12 to 25 ps worse than sign-off. Each output
# budget is therefore set as a plain number: the slow corner's late arrival
# for -max and the fast corner's early arrival for -min. Output setup at FF
# and output hold at SS then read too well, by the corners' difference in
# latency, but sign-off finds neither within 100 ps of binding.
proc reference_arrival {pin clock side} {
  set times {}
  foreach scene [sta::scenes] {
    with_output_to_variable text [list report_arrival -scene [$scene name] -digits 3 $pin]
    set start [string first "($clock ^) r " $text]
    if {$start < 0 || ![regexp -start $start {\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no arrival of $clock at [get_full_name $pin]"
    }
    lappend times [expr {$side eq "max" ? $late : $early}]
  }
  return [tcl::mathfunc::$side {*}$times]
}

proc output_delay_at_arrival {args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    return [timer_output_delay {*}$args]
  }
  set pin [lindex $args $at+1]
  set args [lreplace $args $at $at+1]
  if {("-max" in $args) == ("-min" in $args) || "-clock_fall" in $args} {
    error "an output budget needs one of -max and -min, on a rising edge: $args"
  }
  set side [expr {"-max" in $args ? "max" : "min"}]
  set clock [lindex $args [lsearch -exact $args -clock]+1]
  lset args end-1 [expr {[lindex $args end-1] - [reference_arrival $pin $clock $side]}]
  timer_output_delay {*}$args
}

rename set_output_delay timer_output_delay
interp alias {} set_output_delay {} output_delay_at_arrival
source $flow_dir/timing_tree.tcl
interp alias {} set_output_delay {}
rename timer_output_delay set_output_delay
file delete $results/${stage}_before.figures
report_corners ${stage}_before $repair_corners

# endpoints under the repair margins, leaving out paths from ports that every sign-off mode holds constant
proc misses {side margin} {
  global mode_constant_ports
  set count 0
  foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    if {[get_full_name [get_property $path startpoint]] ni $mode_constant_ports} {
      incr count
    }
  }
  return $count
}
# Sign-off times each corner alone, and its reference pin for the port
# budgets then lies at that corner's mean. This session's pin is chosen for
# both corners at once, so the margins grow by its distance from each mean.
if {$eco_reference_clock ne ""} {
  set reference [get_full_name [dict get [at_mean_arrival $eco_reference_clock] -reference_pin]]
  foreach {side corner} {setup slow hold fast} {
    set gap [expr {[pin_arrival $reference $eco_reference_clock $corner] - [mean_clock_arrival $eco_reference_clock $corner]}]
    set eco_${side}_margin [expr {[set eco_${side}_margin] + abs($gap)}]
    puts [format "$stage: reference pin %s lies %.1f ps from the mean at %s" $reference $gap $corner]
  }
  puts [format "$stage: margins %.1f ps for setup and %.1f ps for hold" $eco_setup_margin $eco_hold_margin]
}

# Port registers clocked well ahead of the mean that port budgets count from,
# such as the ROB inputs beside the clock root, get delay cells in front of
# their clock pins, as many on each leaf net as its earliest register needs.
# The placement estimate at the clock tree stage put them on time, so only the
# extracted layout shows them.
proc port_registers {} {
  global port_register_ports port_register_clock_pin
  set block [ord::get_db_block]
  set cells [concat \
    [get_fanout -flat -endpoints_only -only_cells -from [get_ports $port_register_ports -filter "direction == input"]] \
    [get_fanin -flat -startpoints_only -only_cells -to [get_ports $port_register_ports -filter "direction == output"]]]
  set registers {}
  foreach name [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential] && [$inst findITerm $port_register_clock_pin] ne "NULL"} {
      lappend registers $inst
    }
  }
  return $registers
}

proc port_register_offsets {clock corner} {
  global port_register_clock_pin
  set mean [mean_clock_arrival $clock $corner]
  set offsets {}
  foreach inst [port_registers] {
    set name [$inst getName]/$port_register_clock_pin
    lappend offsets [list [expr {[pin_arrival $name $clock $corner] - $mean}] $inst]
  }
  return [lsort -real -index 0 $offsets]
}

set early_port_clocks [dict create]
if {[llength $port_register_ports]} {
  set offsets [port_register_offsets $eco_reference_clock slow]
  foreach entry $offsets {
    lassign $entry offset inst
    if {$offset < -$port_register_bound} {
      set net [[$inst findITerm $port_register_clock_pin] getNet]
      dict lappend early_port_clocks [$net getName] [list $offset $inst]
    }
  }
  puts [format "$stage: %d port registers from %.1f to %.1f ps of the mean, %d leaf nets to delay" \
    [llength $offsets] [lindex $offsets 0 0] [lindex $offsets end 0] [dict size $early_port_clocks]]
}

# Scan chain ends clocked late
# A chain's first and last flops are port registers in mission mode. A delay
# cell can't make a late one earlier, so it trades places in the chain with
# the nearest flop that lies within the bound.
source $flow_dir/scan_chains.tcl

proc rewire {pin net} {
  global rewired_nets
  lappend rewired_nets [[$pin getNet] getName] [$net getName]
  $pin disconnect
  $pin connect $net
}

proc si_net {inst} {
  return [[$inst findITerm SI] getNet]
}

proc clock_offset {inst clock corner mean} {
  global port_register_clock_pin
  return [expr {[pin_arrival [$inst getName]/$port_register_clock_pin $clock $corner] - $mean}]
}

set late_chain_ends {}
set rewired_nets {}
if {$eco_reference_clock ne "" && [dict exists $scan_chain_groups $eco_reference_clock]} {
  set mean [mean_clock_arrival $eco_reference_clock slow]
  foreach chain [dict get $scan_chain_groups $eco_reference_clock] {
    foreach end {first last} {
      lassign [chain_walk $chain] flops tail
      set count [llength $flops]
      set index [expr {$end eq "first" ? 0 : $count - 1}]
      set offset [clock_offset [lindex $flops $index] $eco_reference_clock slow $mean]
      if {$offset <= $port_register_bound} {
        continue
      }
      set candidates [expr {$end eq "first" ? [lrange [lsearch -all [lrepeat $count 0] 0] 1 end-1] \
        : [lreverse [lrange [lsearch -all [lrepeat $count 0] 0] 1 end-1]]}]
      set chosen ""
      foreach candidate [lrange $candidates 0 $scan_end_candidates] {
        set inst [lindex $flops $candidate]
        if {$end eq "last" && [string match *.stage1_q* [$inst getName]]} {
          continue
        }
        if {abs([clock_offset $inst $eco_reference_clock slow $mean]) <= $port_register_bound} {
          set chosen $candidate
          break
        }
      }
      if {$chosen eq ""} {
        puts [format "$stage: chain %s %s flop %s lies %.1f ps late, and no near flop lies within the bound" \
          $chain $end [[lindex $flops $index] getName] $offset]
        continue
      }
      lappend late_chain_ends [list $chain $end [[lindex $flops $index] getName] $offset [[lindex $flops $chosen] getName]]
    }
  }
  puts "$stage: [llength $late_chain_ends] scan chain ends to move"
}

# nets named in the router's report lose their wires and are routed again
# A round of edits can leave a violation that the router's own passes do not
# clear, such as a cut beside a grid via, and the round after it may have
# nothing else to mend. Two tries, each on the nets still named.
proc reroute_violations {stage report} {
  set block [ord::get_db_block]
  set rerouted 0
  for {set try 1} {$try <= 2} {incr try} {
    set file [open $report]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
    close $file
    set nets {}
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend nets $net
      }
    }
    if {![llength $nets]} {
      break
    }
    global_route -start_incremental
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $report -droute_end_iter $::detail_route_iterations \
      -droute_time_limit $::detail_route_seconds -verbose 1
    puts "$stage: [llength $nets] nets with router violations routed again"
    set rerouted 1
  }
  return $rerouted
}

# SLVT cells of the level, and how many the cap leaves no room for
proc slvt_excess {} {
  global slvt_cap_percent
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt [expr {max(0, $slvt - int(floor($slvt_cap_percent / 100.0 * $cells)))}]]
}

lassign [slvt_excess] cell_count slvt_count slvt_over
puts "$stage: $slvt_count of $cell_count cells are SLVT, $slvt_over over the cap of $slvt_cap_percent%"

set setup_misses [misses max $eco_setup_margin]
set hold_misses [misses min $eco_hold_margin]
puts "$stage: $setup_misses setup and $hold_misses hold endpoints miss before the ECO"

# inputs that a repair joined to logic beside their buffer
set block [ord::get_db_block]
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] eq $clock_port} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend unbuffered [$net getName]
      break
    }
  }
}
puts "$stage: [llength $unbuffered] input ports reach logic without a buffer"

# slew, capacitance and fanout over their limits on the extracted wires
with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set limit_misses [regexp -all {VIOLATED} $limits]
puts "$stage: $limit_misses pins over their slew, capacitance or fanout limits"

if {$setup_misses + $hold_misses + [llength $unbuffered] + [dict size $early_port_clocks] + $limit_misses
    + [llength $late_chain_ends] + $slvt_over == 0} {
  # nothing to mend, so the routed database goes on as it is
  set antenna_violations [check_antennas -report_file $results/$stage.antenna.rpt]
  detailed_route -check_only -output_drc $results/$stage.drc.rpt -verbose 0
} else {
  # cells that stay are locked while the new ones find places, and the fixed spares stay as they are
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" || ([$inst getPlacementStatus] eq "FIRM" && [$inst isDoNotTouch])} {
      dict set before [$inst getName] [[$inst getMaster] getName]
    }
  }

  remove_fillers
  global_route -start_incremental
  foreach entry $late_chain_ends {
    lassign $entry chain end late_name offset chosen_name
    lassign [chain_walk $chain] flops tail
    set chosen [lsearch -exact [lmap inst $flops {$inst getName}] $chosen_name]
    set moved [lindex $flops $chosen]
    set next [lindex $flops [expr {$chosen + 1}]]
    set before_moved [si_net $moved]
    set after_moved [si_net $next]
    if {$end eq "first"} {
      set first [lindex $flops 0]
      set from_port [si_net $first]
      rewire [$moved findITerm SI] $from_port
      rewire [$first findITerm SI] $after_moved
      rewire [$next findITerm SI] $before_moved
    } else {
      set last_output [[[lindex $flops end] findITerm QN] getNet]
      set old_tail [$tail getNet]
      rewire [$next findITerm SI] $before_moved
      rewire [$moved findITerm SI] $last_output
      rewire $tail $after_moved
      remove_dead_chain_logic $old_tail
    }
    puts [format "$stage: chain %s %s flop %s lay %.1f ps late, and %s takes its place" \
      $chain $end $late_name $offset $chosen_name]
  }
  foreach name $unbuffered {
    insert_buffer -net $name -buffer_cell $port_buffer_cell -buffer_name eco_port_buffer -net_name eco_port_net
  }
  if {$limit_misses} {
    repair_design -slew_margin $repair_slew_margin
  }
  dict for {net_name entries} $early_port_clocks {
    set earliest [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 0}]]
    set cells [expr {int(ceil((-$port_register_bound - $earliest) / $port_register_cell_delay))}]
    set pins [lmap entry $entries {get_pins [[lindex $entry 1] getName]/$port_register_clock_pin}]
    for {set added 0} {$added < $cells} {incr added} {
      insert_buffer -buffer_cell $port_register_delay_cell -load_pins $pins \
        -buffer_name port_clock_delay -net_name port_clock_delay
    }
    puts [format "$stage: %s takes %d delay cells for %d port registers, the earliest %.1f ps ahead" \
      $net_name $cells [llength $pins] [expr {-$earliest}]]
  }
  repair_timing -setup -setup_margin $eco_setup_margin
  if {[llength $hold_delay_cells]} {
    unset_dont_use $hold_delay_cells
  }
  # only endpoints under the margin, so that the routed layout changes little
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent -hold_missed_only
  set_dont_use $dont_use_cells
  # hold buffers on port paths can cost those paths their setup
  repair_timing -setup -setup_margin $eco_setup_margin

  # Hold buffers that earlier stages strung on a path still under the setup
  # margin go again, one at a time from the register back, while the path keeps its
  # hold margin with a buffer's delay to spare at the fast corner. Global
  # routing's estimate read hold on some port paths tens of ps short of the
  # extracted layout, and repair never takes such a buffer out itself.
  set trimmed 0
  foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 200 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    while {1} {
      set setup [get_property [lindex [find_timing_paths -path_delay max -to $endpoint] 0] slack]
      set hold [get_property [lindex [find_timing_paths -path_delay min -to $endpoint -corner fast] 0] slack]
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $endpoint] -filter "direction == output"] 0]
      if {$driver eq "" || $setup >= $eco_setup_margin || $hold < $eco_hold_margin + $hold_trim_spare} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {![string match hold* $name] || ![string match BUF* [get_property $cell ref_name]]} {
        break
      }
      remove_buffers [list $name]
      lappend rewired_nets [get_full_name [get_nets -of_objects $endpoint]]
      incr trimmed
    }
  }
  puts "$stage: $trimmed hold buffers taken off paths under the setup margin"

  # Setup repair reaches for SLVT, and the specification caps each level's
  # share at 35%. SLVT cells whose output has the most setup slack, and at
  # least slvt_swap_slack, go back to RVT of the same footprint until the
  # level is under the flow's cap.
  lassign [slvt_excess] cell_count slvt_count slvt_over
  if {$slvt_over > 0} {
    set candidates {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![string match *_SL [$master getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set rvt [[ord::get_db] findMaster [regsub {_SL$} [$master getName] _R]]
      if {$rvt eq "NULL" || [$rvt getWidth] != [$master getWidth]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
          if {[string is double -strict $slack] && $slack >= $slvt_swap_slack} {
            lappend candidates [list $inst $rvt $slack]
          }
        }
      }
    }
    set swapped 0
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
      if {$swapped >= $slvt_over} {
        break
      }
      lassign $candidate inst rvt
      $inst swapMaster $rvt
      incr swapped
    }
    puts "$stage: $swapped SLVT cells with $slvt_swap_slack ps of setup slack or more back to RVT"
  }
  set locked {}
  dict for {name master} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # new and resized cells lose their wires, and the router mends them
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  foreach name [lsort -unique $rewired_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "$stage: wires of $touched nets removed"
  global_route -end_incremental -congestion_report_file $results/$stage.congestion.rpt

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  check_supplies
  detailed_route -output_drc $results/$stage.drc.rpt -droute_end_iter $detail_route_iterations \
    -droute_time_limit $detail_route_seconds -verbose 1
  set antenna_violations [check_antennas -report_file $results/$stage.antenna.rpt]
}
if {[reroute_violations $stage $results/$stage.drc.rpt]} {
  set antenna_violations [check_antennas -report_file $results/$stage.antenna.rpt]
}
puts "$stage: antenna violations $antenna_violations"

write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $results/$stage.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage.spef
read_corner_spef $repair_corners $results/$stage.spef
report_stage $stage
report_corners $stage $repair_corners
if {[llength $port_register_ports]} {
  set offsets [port_register_offsets $eco_reference_clock slow]
  puts [format "$stage: port registers from %.1f to %.1f ps of the mean after the ECO" \
    [lindex $offsets 0 0] [lindex $offsets end 0]]
}
report_routing $stage $results/$stage.drc.rpt $antenna_violations
