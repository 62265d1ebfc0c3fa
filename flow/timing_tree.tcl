# constraints once the tree is built, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
set ::SIGNOFF_MODE $sdc_mode
log_begin $results/$stage.sdc.log
read_sdc $::env(SDC)
log_end

# An input port that drives nothing is listed as an unconstrained endpoint
# once its delay names a reference pin, though no path starts there, so such
# ports are counted and left out. So are the pins of spare cells, whose clock
# and inputs are tied. Every other gap stops the stage.
proc check_constraints_built {sdc_log} {
  set log [open $sdc_log]
  set text [read $log]
  close $log
  set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no objects).*$} $text]
  if {[llength $unmatched]} {
    error "constraints that match nothing:\n[join $unmatched \n]"
  }
  set block [ord::get_db_block]
  set gaps {}
  set unloaded {}
  foreach entry [setup_warnings] {
    lassign $entry warning names
    if {![regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?} $warning]} {
      lappend gaps [string trim "$warning [lrange $names 0 4]"]
      continue
    }
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" \
        && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
        lappend unloaded $name
      } else {
        lappend gaps "unconstrained endpoint $name"
      }
    }
  }
  if {[llength $gaps]} {
    error "constraint gaps:\n[join $gaps \n]"
  }
  if {[llength $unloaded]} {
    puts "constraints: [llength $unloaded] input ports drive nothing, such as [lindex $unloaded 0]"
  }
  puts "constraints: every endpoint constrained, every object matched"
}
check_constraints_built $results/$stage.sdc.log

source $platform/setRC.tcl
# the platform's clock wire is 51 ohm/um, M5's is 19
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
