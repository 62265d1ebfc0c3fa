# figures of a stage, also kept as name and value lines for the run table
proc report_stage {stage} {
  global results
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set cells 0
  set flops 0
  set spares 0
  set spare_names [spare_cell_names]
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  set flavours [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    incr cells
    if {[dict exists $spare_names [$inst getName]]} {
      incr spares
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential]} {
      incr flops
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

  set figures [dict create \
    cells $cells \
    sequential_cells $flops \
    spare_cells $spares \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    core_area_um2 [format %.1f $core_area] \
    utilization_pct [format %.2f $utilization] \
    slvt_pct [format %.1f [expr {100.0 * [dict get $flavours SL] / max(1, $cells)}]] \
    setup_wns_ps [format %.1f [expr {min(0.0, [worst_slack -max])}]] \
    setup_tns_ps [format %.1f [total_negative_slack -max]]]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set path [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
    if {[llength $path]} {
      dict set figures setup_slack_${name}_ps [format %.1f [get_property [lindex $path 0] slack]]
    }
  }
  set file [open $results/$stage.figures w]
  dict for {name value} $figures {
    puts $file "$name $value"
    puts "$stage: $name $value"
  }
  close $file

  tee -file $results/$stage.paths.rpt -quiet {
    report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1
  }
  tee -file $results/$stage.endpoints.rpt -quiet {
    report_checks -path_delay max -group_path_count 500 -format end
  }
  tee -file $results/$stage.limits.rpt -quiet {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
}
