# scan chain walks, shared by the clock tree stage and the ECO

# the scan inputs and scan_out ports that a net reaches through buffers
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# the chain's flops in order, and its scan_out port
proc chain_walk {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      error "chain $chain: [llength $loads] scan loads after [llength $flops] flops"
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm $load]} {
      break
    }
    lappend flops [$load getInst]
    set net [[[lindex $flops end] findITerm QN] getNet]
  }
  return [list $flops $load]
}

# buffers left driving nothing once a chain's links move
proc remove_dead_chain_logic {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
    return
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  remove_dead_chain_logic $input
}

# scan flops by clock
proc scan_domains {groups} {
  set domain [dict create]
  foreach {clock chains} $groups {
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set domain [$inst getName] $clock
      }
    }
  }
  return $domain
}

# synchronizer first stages, which no chain may end on
# a first stage is a flop whose data comes from a flop of the other clock, or
# from a reset pin, through buffers at most
proc synchronizer_first_stages {domain} {
  set block [ord::get_db_block]
  set first_stages [dict create]
  dict for {name clock} $domain {
    set net [[[$block findInst $name] findITerm D] getNet]
    for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
      set source ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getInst]
        }
      }
      if {$source eq ""} {
        foreach bterm [$net getBTerms] {
          if {[string match {*_rst_n} [$bterm getName]]} {
            dict set first_stages $name 1
          }
        }
        break
      }
      if {[dict exists $domain [$source getName]]} {
        if {[dict get $domain [$source getName]] ne $clock} {
          dict set first_stages $name 1
        }
        break
      }
      if {![regexp {^(BUF|HB|INV)} [[$source getMaster] getName]]} {
        break
      }
      set net [[$source findITerm A] getNet]
    }
  }
  return $first_stages
}
