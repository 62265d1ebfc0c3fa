# CORNER, MODE, SDC, ACTIVITY (sign-off's activity.tcl) and OUT (table of the
# gates) beside the flow's variables; SPEF and SIGNOFF_INSTANCES may be given
source [file dirname [file normalize [info script]]]/../flow/setup.tcl

set corner $::env(CORNER)
read_physical
read_timing $corner
read_db $results/final/$design.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  read_spef $results/final/$design.spef
}

# Sign-off's activity file sets every pin and port through OpenSTA's calls, in
# transitions per second; this tool takes them per time unit.
set per_unit [dict get {p 1e-12 n 1e-9} [sta::unit_scale_abbreviation time]]
namespace eval ::so {}
proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * $::per_unit}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * $::per_unit}] -duty $duty
}
source $::env(ACTIVITY)
puts "\npower by group, corner $corner, mode $::SIGNOFF_MODE"
report_power -digits 3

# The clock network from the clock port. tree(cell) is {gate depth drives}:
# the clock gate above it ("" for the ungated tree), its buffer depth below
# that gate, and what it drives (a leaf drives flops). flops(gate) and
# leaves(gate) list each gate's.
set block [ord::get_db_block]
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
}
proc walk {net gate depth} {
  global tree flops
  set drives {}
  if {$net eq "" || $net eq "NULL"} { return nothing }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match ICG* [$master getName]]} {
      set flops($name) {}
      set tree($name) [list $gate $depth gate]
      walk [output_net $inst] $name 0
      lappend drives gates
    } elseif {[string match BUF* [$master getName]]} {
      set tree($name) [list $gate $depth [walk [output_net $inst] $gate [expr {$depth + 1}]]]
      lappend drives buffers
    } elseif {[$master isBlock]} {
      lappend drives macros
    } else {
      lappend flops($gate) $inst
      lappend drives flops
    }
  }
  foreach what {flops macros gates buffers} {
    if {$what in $drives} { return $what }
  }
}
set flops() {}
walk [[$block findBTerm $clock_port] getNet] "" 0

# each cell's power by level and by gate, in W
proc level_of {gate depth drives} {
  if {$drives eq "gate"} { return "clock gates" }
  if {$gate eq "" && $depth == 0} { return "ungated root" }
  set tree [expr {$gate eq "" ? "ungated" : "gated"}]
  return "$tree [dict get {flops leaf macros {to register files} gates {to clock gates} buffers intermediate} $drives]"
}
proc add {var key values} {
  upvar $var sums
  if {![info exists sums($key)]} { set sums($key) {0 0 0 0 0} }
  set sums($key) [lmap sum $sums($key) value [list 1 {*}$values] { expr {$sum + $value} }]
}
foreach name [array names tree] {
  lassign $tree($name) gate depth drives
  set power($name) [sta::instance_power [get_cells $name] [sta::cmd_scene]]
  add by_level [level_of $gate $depth $drives] $power($name)
  if {$drives eq "gate"} {
    set gate $name
  } else {
    lappend buffers($gate) $name
    if {$drives eq "flops"} { lappend leaves($gate) $name }
  }
}
set clock_w [tcl::mathop::+ {*}[lmap level [array names by_level] { lindex $by_level($level) 4 }]]
puts "\nclock network by level, mW"
puts [format "%-28s %6s %9s %9s %9s %9s %6s" level cells internal switching leakage total share]
foreach level {"ungated root" "ungated intermediate" "ungated to clock gates" "ungated to register files" \
  "ungated leaf" "clock gates" "gated intermediate" "gated leaf"} {
  if {![info exists by_level($level)]} continue
  lassign $by_level($level) cells internal switching leakage total
  puts [format "%-28s %6d %9.4f %9.4f %9.4f %9.4f %5.1f%%" $level $cells [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] [expr {100 * $total / $clock_w}]]
}

# Each gate's flops, buffers, leaves, buffer levels, sinks per leaf, the span
# of its flops' outlines in um, power in mW, and the rate of its gated clock
# against the clock's.
set um [$block getDbUnitsPerMicron]
set clock_density [lindex [get_property [get_ports $clock_port] activity] 0]
proc span {insts} {
  global um
  if {![llength $insts]} { return {0 0} }
  set boxes [lmap inst $insts { $inst getBBox }]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  list [expr {double($x1 - $x0) / $um}] [expr {double($y1 - $y0) / $um}]
}
set columns {gate family flops buffers leaves levels sinks_per_leaf span_x_um span_y_um gate_mw buffers_mw gclk_rate}
set out [open $::env(OUT) w]
puts $out [join $columns \t]
foreach gate [lsort -dictionary [array names flops]] {
  set names [expr {[info exists buffers($gate)] ? $buffers($gate) : {}}]
  set leaf_count [expr {[info exists leaves($gate)] ? [llength $leaves($gate)] : 0}]
  set flop_count [llength $flops($gate)]
  set row [list $flop_count [llength $names] $leaf_count \
    [tcl::mathfunc::max 0 {*}[lmap name $names { expr {[lindex $tree($name) 1] + 1} }]] \
    [expr {$leaf_count ? double($flop_count) / $leaf_count : 0}] {*}[span $flops($gate)] \
    [expr {$gate eq "" ? 0 : 1e3 * [lindex $power($gate) 3]}] \
    [expr {1e3 * [tcl::mathop::+ {*}[lmap name $names { lindex $power($name) 3 }]]}] \
    [expr {$gate eq "" ? 1 : [lindex [get_property [get_pins $gate/GCLK] activity] 0] / $clock_density}]]
  set rows($gate) $row
  set name [expr {$gate eq "" ? "ungated" : [string map {\\ {}} $gate]}]
  set family [expr {$gate eq "" ? "-" : [regsub -all {\[\d+\]} $name {[*]}]}]
  set row [lmap value $row { expr {[string is integer $value] ? $value : [format %.4g $value]} }]
  puts $out [join [list $name $family {*}$row] \t]
}
close $out

# summary of the ungated tree and of the gated trees
proc sum {values} { tcl::mathop::+ {*}$values }
proc mean {values} { expr {[llength $values] ? [sum $values] / double([llength $values]) : 0} }
proc quantiles {values} {
  set values [lsort -real $values]
  set n [llength $values]
  lmap q {0 0.1 0.25 0.5 0.75 0.9 1} { format %.1f [lindex $values [expr {round($q * ($n - 1))}]] }
}
set gates [lsort -dictionary [lsearch -all -inline -not [array names rows] ""]]
foreach column {flops buffers leaves levels per_leaf x y gate_mw buffers_mw rate} index {0 1 2 3 4 5 6 7 8 9} {
  set all($column) [lmap gate $gates { lindex $rows($gate) $index }]
}
lassign $rows() flop_count buffer_count leaf_count levels per_leaf x y
puts "\nclock trees"
puts [format "ungated tree: %d buffers, %d leaves, %d flops, %.1f flops a leaf, %d buffer levels,\
 flops over %.1f x %.1f um" $buffer_count $leaf_count $flop_count $per_leaf $levels $x $y]
puts [format "gated trees: %d gates, %d buffers, %d leaves, %d flops, %.1f flops a leaf" [llength $gates] \
  [sum $all(buffers)] [sum $all(leaves)] [sum $all(flops)] \
  [expr {double([sum $all(flops)]) / [sum $all(leaves)]}]]
puts [format "each gate, mean: %.1f flops, %.1f buffers, %.2f leaves, %.2f buffer levels, %.1f flops a leaf" \
  [mean $all(flops)] [mean $all(buffers)] [mean $all(leaves)] [mean $all(levels)] [mean $all(per_leaf)]]
puts [format "each gate, mean: gate %.4f mW, its buffers %.4f mW, gated clock at %.2f%% of the clock's rate" \
  [mean $all(gate_mw)] [mean $all(buffers_mw)] [expr {100 * [mean $all(rate)]}]]
foreach column {levels leaves} {
  set counts {}
  foreach value $all($column) { dict incr counts $value }
  set counts [lmap value [lsort -integer [dict keys $counts]] { format "%d: %d" $value [dict get $counts $value] }]
  puts "gates by $column: [join $counts {, }]"
}
puts "span of each gate's flops, um: min p10 p25 median p75 p90 max"
puts "  x: [quantiles $all(x)]"
puts "  y: [quantiles $all(y)]"
set bins {0 0 0 0 0}
foreach x $all(x) y $all(y) {
  set bin [llength [lmap bound {10 20 40 80} { expr {max($x, $y) >= $bound ? 1 : [continue]} }]]
  lset bins $bin [expr {[lindex $bins $bin] + 1}]
}
puts [format "gates by the larger side of their span, um: under 10: %d, 10 to 20: %d, 20 to 40: %d,\
 40 to 80: %d, 80 and over: %d" {*}$bins]
puts "\nclock gates by family"
puts [format "%-60s %5s %6s %8s %8s %9s" family gates flops span_x span_y power_mW]
set families {}
foreach gate $gates { dict lappend families [regsub -all {\\\[\d+\\\]} $gate {[*]}] $gate }
dict for {family members} $families {
  puts [format "%-60s %5d %6d %8.1f %8.1f %9.4f" [string map {\\ {}} $family] [llength $members] \
    [sum [lmap gate $members { lindex $rows($gate) 0 }]] \
    [mean [lmap gate $members { lindex $rows($gate) 5 }]] [mean [lmap gate $members { lindex $rows($gate) 6 }]] \
    [sum [lmap gate $members { expr {[lindex $rows($gate) 7] + [lindex $rows($gate) 8]} }]]]
}

# sign-off's Liberty power of each instance, by the groups of this session
if {[info exists ::env(SIGNOFF_INSTANCES)]} {
  foreach inst [all_registers -cells] { set group_of([get_full_name $inst]) sequential }
  foreach name [array names tree] { set group_of([string map {\\ {}} $name]) clock }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set group_of([string map {\\ {}} [$inst getName]]) macro }
  }
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set group [expr {[info exists group_of($name)] ? $group_of($name) : "combinational"}]
    add here $group [sta::instance_power $inst [sta::cmd_scene]]
  }
  set table [open $::env(SIGNOFF_INSTANCES)]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    set group [expr {[info exists group_of($name)] ? $group_of($name) : "combinational"}]
    add signoff $group [list $internal $switching $leakage $total]
  }
  close $table
  puts "\nLiberty power by group against sign-off's instances.tsv, mW"
  puts [format "%-14s %7s %10s %10s %7s" group cells here sign-off change]
  foreach group {clock sequential combinational macro} {
    set mine [expr {1e3 * [lindex $here($group) 4]}]
    set theirs [expr {1e3 * [lindex $signoff($group) 4]}]
    puts [format "%-14s %7d %10.4f %10.4f %6.2f%%" $group [lindex $signoff($group) 0] $mine $theirs \
      [expr {100 * ($mine / $theirs - 1)}]]
  }
  set mine [expr {1e3 * [sum [lmap group [array names here] { lindex $here($group) 4 }]]}]
  set theirs [expr {1e3 * [sum [lmap group [array names signoff] { lindex $signoff($group) 4 }]]}]
  set cells [sum [lmap group [array names signoff] { lindex $signoff($group) 0 }]]
  puts [format "%-14s %7d %10.4f %10.4f %6.2f%%" total $cells $mine $theirs [expr {100 * ($mine / $theirs - 1)}]]
}
puts "\npower groups done"
