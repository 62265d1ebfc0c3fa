# scan chains in clock tree order
# Chains stitched by place, before the tree exists, join flops of different
# gated trees, and hold repair put a delay cell on nearly half of the links.
# Here each clock's scan flops are ordered by a walk of its tree, so that
# neighbours share a leaf buffer or a clock gate and each branch is taken
# latest first, and the walk is cut into that clock's chains.
source $flow_dir/scan_chains.tcl

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# registers of one tree net, nearest first, then its branches latest first
proc tree_order {net clock corner members last_name} {
  upvar $last_name last
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $members [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops [list $inst {*}[inst_centre $inst]]
    } elseif {[regexp {^(BUF|CKINV|INV|ICG)} $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        set pin [$inst getName]/[[$output getMTerm] getName]
        lappend branches [list [$output getNet] [pin_arrival $pin $clock $corner]]
      }
    }
  }

  set order {}
  while {[llength $flops]} {
    if {$last eq ""} {
      set best 0
    } else {
      lassign $last x y
      set best -1
      set best_distance 0
      set index 0
      foreach flop $flops {
        set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order [lindex $flop 0]
    set last [lrange $flop 1 2]
  }

  foreach branch [lsort -real -decreasing -index 1 $branches] {
    lappend order {*}[tree_order [lindex $branch 0] $clock $corner $members last]
  }
  return $order
}

# the pin where a chain's own path to its scan_out port leaves the last flop's
# output, which may be a net that logic shares
proc chain_tail_pin {chain} {
  set block [ord::get_db_block]
  set pin [$block findBTerm "scan_out\[$chain\]"]
  set net [$pin getNet]
  while {1} {
    set loads [llength [$net getBTerms]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 1 || $driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      return $pin
    }
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
}

set order_corner [lindex $repair_corners end]
set domain [scan_domains $scan_chain_groups]
set first_stages [synchronizer_first_stages $domain]
set report [open $results/$stage.scan_chains.txt w]
foreach {clock chains} $scan_chain_groups {
  # the chains' ends and flops as stitched
  set members [dict create]
  set heads [dict create]
  set tails [dict create]
  foreach chain $chains {
    lassign [chain_walk $chain] flops tail
    foreach inst $flops {
      dict set members [$inst getName] $chain
    }
    dict set heads $chain [[[lindex $flops 0] findITerm SI] getNet]
    dict set tails $chain [chain_tail_pin $chain]
  }

  # one walk of the tree from the clock's port
  set root [[$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]
  set last ""
  set order [tree_order $root $clock $order_corner $members last]
  if {[llength $order] != [dict size $members]} {
    error "the $clock tree reaches [llength $order] of its [dict size $members] scan flops"
  }

  # cut into the clock's chains, each piece to the chain whose ports lie nearest
  set count [llength $order]
  set pieces {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set piece [lrange $order [expr {$index * $count / [llength $chains]}] [expr {($index + 1) * $count / [llength $chains] - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap inst $piece {lindex [inst_centre $inst] 0}]] / [llength $piece]}]
    lappend pieces [list $x $piece]
  }
  set pieces [lsort -integer -index 0 $pieces]
  set chains [lsort -integer -command {apply {{a b} {
    set block [ord::get_db_block]
    expr {[[[$block findBTerm "scan_in\[$a\]"] getBBox] xMin] - [[[$block findBTerm "scan_in\[$b\]"] getBBox] xMin]}
  }}} $chains]

  # every scan input leaves its old link, then the new links are made
  set old_nets {}
  dict for {name chain} $members {
    set si [[$block findInst $name] findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
  }
  foreach chain $chains piece $pieces {
    set ordered [lindex $piece 1]
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stages [[lindex $ordered $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]

    set previous [dict get $heads $chain]
    set position 0
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_order_${chain}_$position]
        $output connect $previous
      }
      incr position
    }
    set tail [dict get $tails $chain]
    lappend old_nets [[$tail getNet] getName]
    $tail disconnect
    $tail connect $previous
    puts $report "chain $chain $clock [llength $ordered] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]"
  }
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_dead_chain_logic $net
    }
  }
}
close $report
puts "scan order: [dict size $domain] flops restitched in clock tree order"
