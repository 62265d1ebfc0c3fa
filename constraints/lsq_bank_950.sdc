# mode from sign-off, else func
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift merged}} {
    error "unknown mode $mode"
}

# core_clk, on the partition's clk pin
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 1052.6
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the register files have only a typical view
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# test controls
# Shift mode and the merged mode of the layout flow leave scan_en free, so
# that the change between shift and capture is timed like any input.
if {$mode eq "func"} {
    # mission mode runs with scan shift off
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# Timing views are written with VIEW_SDC set, because the top would otherwise
# count the driving cell of the clock pin into every arc of the view.
if {![info exists ::env(VIEW_SDC)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# inputs, scan ports included
# The 900 MHz budgets of 650 and 700 ps keep their share of the 950 MHz
# cycle, rounded up to 616 and 664 ps. The top ties bank_id, which takes the
# same budget, because the layout meets it without an exception.
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 616 $inputs
set_input_delay {*}$outside -min 0 $inputs

# outputs, scan ports included
set outputs [all_outputs]
set_output_delay {*}$outside -max 664 $outputs
set_output_delay {*}$outside -min 0 $outputs
