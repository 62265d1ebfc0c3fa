# slow and fast corners in one session, for setup and hold repair together
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_liberty $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# extracted wires for every corner, from one file or one file a corner
proc read_corner_spef {corners pattern} {
  foreach corner $corners {
    read_spef -corner $corner [string map [list %CORNER% $corner] $pattern]
  }
}

# setup and hold by corner, with the tree's skew and insertion delay
proc report_corners {stage corners} {
  global results
  set file [open $results/$stage.figures a]
  foreach corner $corners {
    set figures [dict create \
      setup_wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]] \
      setup_tns_${corner}_ps [format %.1f [total_negative_slack -max -corner $corner]] \
      hold_wns_${corner}_ps [format %.1f [worst_slack -min -corner $corner]] \
      hold_tns_${corner}_ps [format %.1f [total_negative_slack -min -corner $corner]]]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      if {[get_property $clock is_propagated]} {
        dict set figures insertion_${name}_${corner}_ps [format %.1f [mean_clock_arrival $name $corner]]
      }
    }
    dict for {name value} $figures {
      puts $file "$name $value"
      puts "$stage: $name $value"
    }
  }
  close $file

  tee -file $results/$stage.hold.rpt -quiet {
    report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} -digits 1
  }
  file delete $results/$stage.skew.rpt
  foreach corner $corners {
    tee -file $results/$stage.skew.rpt -append -quiet "report_clock_skew -corner $corner -digits 1"
    tee -file $results/$stage.skew.rpt -append -quiet "report_clock_skew -hold -corner $corner -digits 1"
  }
}

# a register clock pin's arrival, midway between early and late
proc pin_arrival {pin_name clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin_name]
  set start [string first "($clock ^) r " $text]
  if {$start < 0 || ![regexp -start $start {\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no arrival of $clock at $pin_name"
  }
  return [expr {($early + $late) / 2.0}]
}
