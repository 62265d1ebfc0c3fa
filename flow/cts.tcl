source [file dirname [info script]]/setup.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/corners.tcl

read_physical
read_corners $repair_corners
read_db $results/6_place_detail.odb
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}
set stage 7_cts
source $flow_dir/timing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a buffer on every port that switches
buffer_ports -inputs -outputs

# register file clocks on the root net leave the tree builder
# The builder would put the register files on a macro tree of their own,
# clocked well ahead of the flops, so they join the register tree after it.
set macro_clocks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    # a read clock behind its own clock gate stays on the gated net
    if {[[$iterm getNet] getName] ne [[[$block findBTerm $clock_port] getNet] getName]} {
      continue
    }
    dict lappend macro_clocks [$inst getName] $iterm
    $iterm disconnect
  }
}
puts "clock tree: [dict size $macro_clocks] register files held back"

# fences end with placement
# A fence left in place would pull the tree's root buffers into it and away
# from the clock pins.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# clock tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew -max_slew $cts_max_slew -apply_ndr none
report_cts -out_file $results/$stage.cts.rpt

# a leaf of the free-running tree: a net of clock buffers that reaches flops
# and has no clock gate between it and its root
proc ungated_leaf_nets {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set drives_flops 1
      }
    }
    if {$drives_flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [iterm_centre $iterm] px py
    incr x $px
    incr y $py
    incr count
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Each register file gets a buffer of its own beside the nearest free-running
# leaf buffer, on that buffer's input net. Its two clock pins load about 50 fF,
# which on the leaf net itself slowed the edge at 16 flops to 130 ps.
set clock_root [[$block findBTerm $clock_port] getNet]
set leaves [ungated_leaf_nets $clock_root]
if {[dict size $macro_clocks] && ![llength $leaves]} {
  error "no ungated leaf of the $clock_port tree to take the register file clocks"
}
dict for {name iterms} $macro_clocks {
  lassign [iterm_centre [lindex $iterms 0]] x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    lassign [net_centre $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set source [[$leaf_buffer findITerm A] getNet]
  set pins {}
  foreach iterm $iterms {
    $iterm connect $source
    lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
  }
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${name}_clock -net_name ${name}_clock
  puts [format "clock tree: %s on its own buffer beside %s, %.1f um from the leaf's centre" $name \
    [$leaf_buffer getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# port budgets follow the tree once its arrivals are known
source $flow_dir/timing_tree.tcl
estimate_parasitics -placement
source $flow_dir/scan_order.tcl
estimate_parasitics -placement

# The tree builder balances a hardened block's pin against the latest register
# inside it, by the block's max_clock_tree_path, while port budgets on both
# sides count from the mean arrival. Delay cells before each block's clock pin
# bring its registers' mean to the mean of this level's registers.
proc block_insertion {master corner} {
  set file [open $::env(ABSTRACT_DIR)/${master}_$corner.lib]
  set text [read $file]
  close $file
  set paths {}
  foreach kind {min max} {
    set start [string first "timing_type : ${kind}_clock_tree_path;" $text]
    if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)} $text -> value]} {
      error "the $corner view of $master gives no ${kind}_clock_tree_path"
    }
    lappend paths $value
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}

set balance_corner [lindex $repair_corners 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || ![dict exists $block_clock_pins $master]} {
    continue
  }
  set pin_name [$inst getName]/[dict get $block_clock_pins $master]
  set internal [block_insertion $master $balance_corner]
  for {set added 0} {$added < $block_clock_delay_limit} {incr added} {
    set target [mean_clock_arrival core_clk $balance_corner]
    set early [expr {$target - [pin_arrival $pin_name core_clk $balance_corner] - $internal}]
    if {$early < $block_clock_delay_step / 2.0} {
      break
    }
    lassign [iterm_centre [$inst findITerm [dict get $block_clock_pins $master]]] x y
    insert_buffer -buffer_cell $block_clock_delay_cell -load_pins [get_pins $pin_name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock_delay
    estimate_parasitics -placement
  }
  puts [format "clock tree: %s has %d delay cells, its registers %.1f ps from the mean at %s" \
    $pin_name $added [expr {-$early}] $balance_corner]
}

# setup and hold at both corners, then legal places for the new cells
repair_design
repair_timing -setup -setup_margin $setup_margin
# the delay cells stay barred from every other repair
if {[llength $hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

estimate_parasitics -placement
report_stage $stage
report_corners $stage $repair_corners

write_db $results/$stage.odb
write_def $results/$stage.def
