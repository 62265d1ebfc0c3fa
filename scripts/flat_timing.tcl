set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design lsq_top

# the partition's parasitics once for each of its copies
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  # by cell, since tie cells that synthesis named after a partition match u_bank* too
  foreach inst [get_cells -filter "ref_name == lsq_bank" *] {
    read_spef -path [get_name $inst] $::env(FLAT_PARTITION_SPEF)
  }
}

# The constraints take the top's reference pins as given, so the parasitics
# are read once, after them. Read before and again after the constraints,
# with no timing in between, they made the partitions' cells about a third
# slower than in the partition's own sign-off.
set routed [expr {$::env(FLAT_TOP_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) $mode
array set ::port_reference_pin $::env(FLAT_REFERENCE)
read_sdc $::env(FLAT_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
  read_parasitics
}

# The register files have only a typical view, so they get the derate that
# the partition's constraints give them, which the top's constraints lack.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
puts "flat $mode $corner setup [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::unit_scale_abbreviation time]s"
puts "flat $mode $corner hold [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::unit_scale_abbreviation time]s"
puts "flat $mode $corner done"
