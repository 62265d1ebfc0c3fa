source [file dirname [info script]]/setup.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/corners.tcl
source $flow_dir/routing.tcl

read_physical
read_corners $repair_corners
read_db $results/8_route_global.odb
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}
set stage 9_route_detail
source $flow_dir/timing_tree.tcl

# fill and decaps before the wires, which they would otherwise crowd
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# detailed route
detailed_route -output_drc $results/$stage.drc.rpt -droute_end_iter $detail_route_iterations \
  -droute_time_limit $detail_route_seconds -verbose 1
set antenna_violations [check_antennas -report_file $results/$stage.antenna.rpt]
puts "$stage: antenna violations $antenna_violations"

write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $results/$stage.v

# extraction drops the router's patches, so it follows the saved database
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage.spef
read_corner_spef $repair_corners $results/$stage.spef
report_stage $stage
report_corners $stage $repair_corners
report_routing $stage $results/$stage.drc.rpt $antenna_violations
