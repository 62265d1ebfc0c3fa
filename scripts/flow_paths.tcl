# each endpoint's worst path from a partition pin as the layout flow's timer reads a routed top,
# with sign-off's extraction of each corner in place of its own
source [file dirname [info script]]/../flow/setup.tcl
source $flow_dir/corners.tcl

read_physical
read_corners $repair_corners
read_db $::env(PATHS_DB)
if {[info exists ::env(PATHS_INPUTS_TOGETHER)]} {
  set ::inputs_on_one_net together
}
source $::env(FLOW_HOOKS)
foreach {corner signoff_corner} $signoff_corners {
  read_spef -corner $corner $::env(PATHS_PARASITICS)/$signoff_corner.spef
}
set ::clock_tree_built 1
source $::env(SDC)

set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == lsq_bank" *] -filter "direction == output"]
set file [open $::env(PATHS_OUT) w]
foreach {side corner} {max slow min fast} {
  foreach path [find_timing_paths -path_delay $side -corner $corner -from $partition_pins -group_path_count 10000000 -endpoint_path_count 1] {
    puts $file [join [list $side [format %.2f [get_property $path slack]] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]] \t]
  }
}
close $file
