source [file dirname [info script]]/setup.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl

read_physical
read_timing slow
read_db $results/4_place_global.odb
set stage 5_scan_stitch
source $flow_dir/timing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop index} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_link_$index]
    $iterm connect $net
  }
  return $net
}

# the tie and port buffer that held a scan output low now drive nothing
proc remove_dead_logic {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dead_logic $input
  }
}

# scan flops by clock, and synchronizer first stages
source $flow_dir/scan_chains.tcl
set domain [scan_domains $scan_chain_groups]
set first_stages [synchronizer_first_stages $domain]
puts "scan stitch: [dict size $first_stages] synchronizer first stages"
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain [$inst getName]]} {
    error "scan flop [$inst getName] is on no chain clock"
  }
}

# each clock's flops cut into vertical stripes of equal count, one chain a stripe
set report [open $results/scan_chains.txt w]
foreach {clock chains} $scan_chain_groups {
  set flops {}
  dict for {name flop_clock} $domain {
    if {$flop_clock eq $clock} {
      set inst [$block findInst $name]
      lappend flops [list $inst {*}[centre $inst]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set chains [lsort -integer -command {apply {{a b} {
    expr {[lindex [port_location "scan_in\[$a\]"] 0] - [lindex [port_location "scan_in\[$b\]"] 0]}
  }}} $chains]

  set stripe_index 0
  foreach chain $chains {
    set first [expr {$stripe_index * $count / [llength $chains]}]
    incr stripe_index
    set last [expr {$stripe_index * $count / [llength $chains] - 1}]
    set stripe [lrange $flops $first $last]

    # out from the port edge in one half of the stripe and back in the other, in bands of rows
    lassign [port_location "scan_in\[$chain\]"] in_x in_y
    lassign [port_location "scan_out\[$chain\]"] out_x out_y
    set half [expr {[llength $stripe] / 2}]
    set outward [lrange $stripe 0 [expr {$half - 1}]]
    set inward [lrange $stripe $half end]
    if {$in_x > $out_x} {
      lassign [list $inward $outward] outward inward
    }
    set band [expr {round($scan_band_height * $dbu)}]
    set ordered {}
    foreach part [list $outward $inward] direction {1 -1} {
      set keyed {}
      foreach flop $part {
        lassign $flop inst x y
        set row [expr {abs($y - $in_y) / $band}]
        set sweep [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $inst [expr {$direction * $row}] $sweep]
      }
      foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
        lappend ordered [lindex $entry 0]
      }
    }

    # no chain may end on the first stage of a synchronizer
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stages [[lindex $ordered $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]

    # stitch from scan_in through every flop to scan_out
    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $ordered {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst $chain.$position]
      incr position
    }
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $previous
    remove_dead_logic $old
    puts $report "chain $chain $clock [llength $ordered] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]"
  }
}
close $report

# the tie now drives nothing
set tie_net [$block findNet scan_tie_low]
if {[llength [$tie_net getITerms]] != 1} {
  error "scan_tie_low still drives [expr {[llength [$tie_net getITerms]] - 1}] scan inputs"
}
odb::dbInst_destroy [$block findInst scan_tie_low]
odb::dbNet_destroy $tie_net

# placement with timing, repair, and a buffer tree for scan_en
global_placement -incremental -timing_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
global_connect
check_supplies

estimate_parasitics -placement
report_stage $stage

write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog -remove_cells [list $tap_master] $results/$stage.v
