source [file dirname [info script]]/setup.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/corners.tcl

read_physical
read_corners $repair_corners
read_db $results/$::env(ECO_LAST).odb
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}
set stage 11_finish
source $flow_dir/timing_tree.tcl

check_placement -verbose
check_macros

# the cells kept from the floorplan on, and the spare groups
set block [ord::get_db_block]
foreach {pattern count} $kept_cells {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst isDoNotTouch]} {
      incr found
    }
  }
  if {$found != $count} {
    error "kept cells $pattern: $found left under dont_touch, planned $count"
  }
}
set spares [spare_cell_names]
set loose {}
foreach name [dict keys $spares] {
  if {![[$block findInst $name] isDoNotTouch]} {
    lappend loose $name
  }
}
if {[llength $loose]} {
  error "[llength $loose] spare cells lost their dont_touch, such as [lindex $loose 0]"
}
puts "finish: [dict size $spares] spare cells, every kept cell in place"
global_connect
check_supplies

# hand-off views of the level
set final $results/final
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $final/$design.v
write_sdc $final/$design.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.spef
read_corner_spef $repair_corners $final/$design.spef
report_stage $stage
report_corners $stage $repair_corners
