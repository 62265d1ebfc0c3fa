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

# core_clk
# the 950 MHz grade
set core_cycle 1052.6
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period $core_cycle
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# Shift mode and the merged mode of the layout flow leave scan_en free, so
# that the change between shift and capture is timed on each chain's clock.
if {$mode eq "func"} {
    # mission mode runs with scan shift off
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # shift runs with the reset synchronizers bypassed
    set_case_analysis 1 [get_ports test_mode]
} else {
    # mission mode keeps the reset synchronizers in the path
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
# Timing views are written with VIEW_SDC set, because the core would otherwise
# count the driving cell of the clock pin into every arc of the view.
if {![info exists ::env(VIEW_SDC)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Flat timing of the whole hierarchy names the top's reference pins itself,
# because the partitions' registers would otherwise join the mean arrival.
foreach clock {core_clk apb_clk} {
    if {[info exists ::port_reference_pin($clock)]} {
        set outside($clock) [list -clock $clock -reference_pin [get_pins $::port_reference_pin($clock)]]
    } else {
        set outside($clock) [at_mean_arrival $clock]
    }
}
set core_outside $outside(core_clk)
set apb_outside $outside(apb_clk)

# west: load and store issue, verdicts
# Each budget keeps its 900 MHz share of the cycle, rounded up.
set_input_delay {*}$core_outside -max 683 [get_ports ldi*]
set_input_delay {*}$core_outside -min 0 [get_ports ldi*]
set_input_delay {*}$core_outside -max 474 [get_ports sti*]
set_input_delay {*}$core_outside -min 0 [get_ports sti*]
set_output_delay {*}$core_outside -max 683 [get_ports {ldv* stv*}]
set_output_delay {*}$core_outside -min 0 [get_ports {ldv* stv*}]

# east: forwarded data
set_output_delay {*}$core_outside -max 526 [get_ports fwd*]
set_output_delay {*}$core_outside -min 0 [get_ports fwd*]

# north: ROB head, flush and retire, violation
set_input_delay {*}$core_outside -max 422 [get_ports rob_*]
set_input_delay {*}$core_outside -min 0 [get_ports rob_*]
set_output_delay {*}$core_outside -max 578 [get_ports viol*]
set_output_delay {*}$core_outside -min 0 [get_ports viol*]

# south: APB
set apb_inputs [get_ports apb_p* -filter "direction == input"]
set apb_outputs [get_ports apb_p* -filter "direction == output"]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan: chains 0 to 67 on core_clk, chain 68 on apb_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 68} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 200 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 200 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_outside -max 200 [get_ports {scan_in[68]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[68]}]
set_output_delay {*}$apb_outside -max 200 [get_ports {scan_out[68]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[68]}]
set_input_delay {*}$core_outside -max 200 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$apb_outside -max 200 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
if {$mode eq "merged"} {
    # Each chain's scan enable is timed by the input delay on its own clock.
    # The layout flow's merged mode would also hold the core-clocked delay to
    # the crossing bound into apb_clk, a path that it need not repair.
    set_false_path -setup -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks apb_clk]
    # the same for the APB-clocked delay into the core's chains
    set_false_path -setup -from [get_clocks apb_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
}
if {$mode eq "shift"} {
    # The delay on the other chain's clock must settle within one shift
    # period, not within the core cycle of the crossing bounds below.
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks apb_clk]
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
}

# resets
# Both resets assert asynchronously and release through two-stage
# synchronizers, so in mission mode each pin gets a bound of one core_clk
# period in place of a port budget. In shift mode test_mode passes them
# straight on, and the tester drives each one on its own clock like a scan
# port, so recovery and removal are both checked there. The layout flow's
# merged mode takes the shift mode's delays as well, so that hold repair
# sees the removal checks at the synchronizers that only shift mode times.
if {$mode in {shift merged}} {
    set_input_delay {*}$core_outside -max 200 [get_ports core_rst_n]
    set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
    set_input_delay {*}$apb_outside -max 200 [get_ports apb_rst_n]
    set_input_delay {*}$apb_outside -min 0 [get_ports apb_rst_n]
}
if {$mode eq "shift"} {
    # The core reset also reaches the APB side's synchronizer and, through
    # its bypass, the APB registers, a crossing that must settle within one
    # period of the mode.
    set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to [get_clocks apb_clk]
} else {
    set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
    # bounded like core_rst_n, within one core cycle
    set_max_delay -ignore_clock_latency $core_period -from [get_ports apb_rst_n]
}
if {$mode eq "func"} {
    # the synchronizer sets the release cycle, so no hold check applies
    set_false_path -hold -from [get_ports core_rst_n]
    set_false_path -hold -from [get_ports apb_rst_n]
}

# crossings between core_clk and apb_clk
# Requests and acknowledges pass two-stage synchronizers, and the data that
# they qualify is held until acknowledged, so each path must only settle
# within one core cycle.
set_max_delay -ignore_clock_latency $core_cycle -from [get_clocks core_clk] -to [get_clocks apb_clk]
# held data and synchronized handshakes have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# the same bound on control and requests into the core
set_max_delay -ignore_clock_latency $core_cycle -from [get_clocks apb_clk] -to [get_clocks core_clk]
# held data and synchronized handshakes have no hold relation
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
