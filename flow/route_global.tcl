source [file dirname [info script]]/setup.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/corners.tcl

read_physical
read_corners $repair_corners
read_db $results/7_cts.odb
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}
set stage 8_route_global
source $flow_dir/timing_tree.tcl

# global route, which stops on overflow
set_routing_layers -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $results/$stage.congestion.rpt
estimate_parasitics -global_routing

# worst setup slack, leaving out paths from ports that every sign-off mode
# holds constant, which exist only in the merged mode of the flow
proc gate_slack {} {
  global mode_constant_ports
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -sort_by_slack] {
    if {[get_full_name [get_property $path startpoint]] ni $mode_constant_ports} {
      return [get_property $path slack]
    }
  }
  return ""
}

# setup and hold on the global routes, with routes kept in step
# Each further round times the routes that the last one changed. Rounds can
# end worse than they began (30 to 50 ps at the top), so the design goes on
# from the round with the best worst and total slack.
set best_round 0
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  global_route -start_incremental
  if {$round == 1} {
    repair_design -slew_margin $repair_slew_margin
  }
  repair_timing -setup -setup_margin $setup_margin
  if {[llength $hold_delay_cells]} {
    unset_dont_use $hold_delay_cells
  }
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  set_dont_use $dont_use_cells
  detailed_placement
  global_route -end_incremental -congestion_report_file $results/$stage.congestion.rpt
  estimate_parasitics -global_routing
  set worst [gate_slack]
  set total [total_negative_slack -max]
  puts [format "$stage: setup slack %.1f ps, total %.1f ps after repair round %d" $worst $total $round]
  if {$best_round == 0 || $worst > $best_worst || ($worst == $best_worst && $total > $best_total)} {
    set best_round $round
    set best_worst $worst
    set best_total $total
    if {$round < $route_repair_rounds} {
      keep_state route_repair_best
    }
  }
}
if {$best_round < $route_repair_rounds} {
  restore_state route_repair_best
  estimate_parasitics -global_routing
}
puts "$stage: round $best_round of $route_repair_rounds kept"
check_placement -verbose
global_connect
check_supplies

# the kit's technology LEF holds no antenna rules, so this count stays zero
set antenna_violations [check_antennas -report_file $results/$stage.antenna.rpt]
puts "$stage: antenna violations $antenna_violations"

estimate_parasitics -global_routing
report_stage $stage
report_corners $stage $repair_corners

# detailed routing only starts from timing that is nearly met
set worst [gate_slack]
puts "$stage: worst setup slack $worst ps, leaving out paths from $mode_constant_ports"
if {$worst ne "" && $worst < $detail_route_least_slack} {
  error "setup slack $worst ps at global route, under the $detail_route_least_slack ps that detailed routing starts from"
}

write_db $results/$stage.odb
write_def $results/$stage.def
write_guides $results/$stage.guide
