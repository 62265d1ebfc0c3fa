set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(SYNTH_THREADS)

# slow corner, three flavours
foreach flavour {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $kit/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}

# macros last, so the kit's ps and fF stay the units
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# DFFHQx4 has no scan twin, scan flops and latches come later or never,
# and the flow's own placement bars the two small sizes
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
# trial sizes only, the design itself keeps its defaults
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        read_rtl -parameter $parameter
    }
}
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_FILES)
link_design

# an always-enabled clock gate would otherwise be dropped
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
    set_dont_touch $gates
}

# the revision byte's tie cells, both values, stay for a later change of metal
set ties [get_cells -hierarchical -filter {ref_name =~ TIE*}]
if {[llength $ties]} {
    set_dont_touch $ties
}

set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_cell_usage > $out/cells.txt
report_check_types > $out/electrical.txt

# threshold flavour shares
set counts [dict create L 0 R 0 SL 0 other 0]
set area 0.0
foreach cell [get_cells *] {
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
        set area [expr {$area + $cell_area}]
    }
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        set flavour other
    }
    dict incr counts $flavour
}
set total 0
dict for {flavour count} $counts {
    incr total $count
}
set slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]
set registers [llength [all_registers -cells]]

set figures [open $out/figures.txt w]
puts $figures "cells $total"
puts $figures "registers $registers"
puts $figures "clock_gates [llength [get_cells -filter {ref_name =~ ICG*}]]"
puts $figures "area_um2 [format %.1f $area]"
puts $figures "setup_wns_ps [format %.1f [expr {min(0.0, [worst_slack -max])}]]"
puts $figures "setup_tns_ps [format %.1f [total_negative_slack -max]]"
dict for {flavour count} $counts {
    puts $figures "cells_$flavour $count"
}
puts $figures "slvt_pct [format %.1f $slvt_pct]"
close $figures

set slvt_max $::env(SYNTH_SLVT_MAX_PCT)
if {$slvt_pct > $slvt_max} {
    puts stderr "SLVT cells are [format %.1f $slvt_pct]% of $total, over $slvt_max%"
    exit 1
}

write_netlist $out/$top.v
