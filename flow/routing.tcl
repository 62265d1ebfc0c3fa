# router violations by type, from the router's own report
proc report_routing {stage drc_report antenna_violations} {
  global results
  set types [dict create]
  set count 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    foreach line [split [read $file] \n] {
      if {[regexp {violation type:\s*(.*\S)} $line -> type]} {
        dict incr types $type
        incr count
      }
    }
    close $file
  } else {
    error "no router report $drc_report"
  }
  set file [open $results/$stage.figures a]
  puts $file "router_violations $count"
  puts $file "antenna_violations $antenna_violations"
  close $file
  puts "$stage: router violations $count"
  dict for {type number} $types {
    puts "$stage:   $type $number"
  }
}
