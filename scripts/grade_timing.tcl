set out $::env(GRADE_OUT)
file mkdir $out

# libraries, the register files last
foreach lib $::env(GRADE_LIBS) {
  read_liberty $lib
}

# layout
foreach lef $::env(GRADE_LEFS) {
  read_lef $lef
}
read_def $::env(GRADE_DEF)

# constraints
# The parasitics are read ahead of the constraints, because the mean clock
# arrival that the port budgets start from needs them. They are read again
# after the constraints, since the timer keeps the reduced net models of the
# first reading and a later set_load would not reach them.
read_spef $::env(GRADE_SPEF)
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $::env(GRADE_MODE) SIGNOFF_CORNER $::env(GRADE_CORNER) \
                        SIGNOFF_ROLE $::env(GRADE_ROLE)] {
  set ::$name $value
  set ::env($name) $value
}
read_sdc $::env(GRADE_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(GRADE_SPEF)

proc cell_of {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return port
  }
  get_property [lindex [get_cells -of_objects $pin] 0] ref_name
}

proc write_ends {file listing side paths} {
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $file [join [list $listing $side [format %.2f [get_property $path slack]] \
      [get_full_name $start] [cell_of $start] [get_full_name $end] [cell_of $end]] \t]
  }
}

# every endpoint
set file [open $out/endpoints.tsv w]
puts $file [join {listing side slack_ps startpoint start_cell endpoint end_cell} \t]
foreach {side check} {max setup min hold} {
  write_ends $file all $check [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $out/hold.rpt
puts "worst setup [format %.2f [worst_slack -max]] ps"
puts "worst hold [format %.2f [worst_slack -min]] ps"

# The top ties the partition's bank_id pins. Their setup paths are excepted
# here at both grades, as the grade's constraints do, so that every other
# class compares like with like, and are then listed alone without the
# exception, which shows what it removes.
if {[info exists ::env(GRADE_TIED)] && $::env(GRADE_TIED) ne ""} {
  set tied [get_ports $::env(GRADE_TIED)]
  set_false_path -setup -from $tied
  write_ends $file excepted setup [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
  unset_path_exceptions -setup -from $tied
  write_ends $file tied setup [find_timing_paths -path_delay max -from $tied -group_path_count 10000000 -endpoint_path_count 1]
  report_checks -path_delay max -from $tied -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $out/tied.rpt
}
close $file
puts "grade timing done"
