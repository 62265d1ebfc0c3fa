# endpoints of each timing exception of one level, revision and mode
set level $::env(EXCEPTION_LEVEL)
set rev a
if {[info exists ::env(EXCEPTION_REV)]} {
  set rev $::env(EXCEPTION_REV)
}
set mode func
if {[info exists ::env(EXCEPTION_MODE)]} {
  set mode $::env(EXCEPTION_MODE)
}

# the final layout of the top, and the partition's one layout
if {$level eq "lsq_top"} {
  set layout build/lsq_top/$rev/final/lsq_top
} else {
  set layout build/lsq_bank/a/final/lsq_bank
}
set netlist $layout.v
set spef $layout.spef
set sdc constraints/$level.sdc
foreach {name variable} {EXCEPTION_NETLIST netlist EXCEPTION_SPEF spef EXCEPTION_SDC sdc} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

# slow corner libraries
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $nldm/asap7sc7p5t_${group}_${flavour}_SS_nldm_$version.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $nldm/fakeregfile_64x64.lib
read_liberty $nldm/fakeregfile_128x64.lib
if {$level eq "lsq_top"} {
  read_liberty build/lsq_bank/a/abstract/lsq_bank_slow.lib
}

read_verilog $netlist
link_design $level
if {$spef ne ""} {
  read_spef $spef
}

# Path exceptions are recorded with their SDC line as the SDC is read. False
# and multicycle paths are held back, as sign-off's audit holds them, so that
# each exception is counted on the paths that the delay limits leave.
set exceptions {}
set held_back {set_false_path set_multicycle_path}
proc record {command args} {
  set frame [info frame -1]
  set site ?
  if {[dict exists $frame file]} {
    set site [dict get $frame file]:[dict get $frame line]
  }
  lappend ::exceptions [list $command $site $args]
  if {$command ni $::held_back} {
    sdc_$command {*}$args
  }
}
# The timer reads the caller's frame for the SDC's file and line, which the
# wrapper's frame breaks.
proc ::sta::sdc_filename {} {
  return SDC
}
proc ::sta::sdc_file_line {} {
  return 1
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis} {
  rename ::$command ::sdc_$command
  interp alias {} ::$command {} record $command
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
source $sdc
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# Asked for endpoints before any arrival, the timer leaves out the gating
# checks that it infers.
sta::worst_slack_cmd max

proc path_endpoints {filter} {
  set pins {}
  foreach end [find_timing_paths -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1 {*}$filter] {
    dict set pins [get_full_name [$end pin]] 1
  }
  dict size $pins
}

puts "exceptions: $level revision $rev, $mode mode, $netlist, [llength $exceptions] exceptions of $sdc"
foreach exception $exceptions {
  lassign $exception command site arguments
  if {$command eq "set_case_analysis"} {
    # the pins that the constant removes, the other constants of the mode kept
    lassign $arguments value objects
    unset_case_analysis $objects
    set count [llength [get_fanout -from $objects -endpoints_only -flat]]
    sdc_set_case_analysis $value $objects
  } else {
    set filter {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
        lappend filter $word [lindex $arguments [incr index]]
      } elseif {$word eq "-comment"} {
        incr index
      }
    }
    set count [path_endpoints $filter]
  }
  puts "exception\t$mode\t$site\t$command\t$count"
}
puts "exceptions: done"
