# Port budgets on the block's Liberty model. The session sets core_insertion
# and apb_insertion, the model's own mean clock insertion delays in ps.

# clocks at the model's pins
# The clocks are propagated, because an ideal clock would take the model's
# own clock tree paths out of its arcs.
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]
set_propagated_clock [all_clocks]
# the crossings are bounded inside the model and are no port budget
set_clock_groups -asynchronous -group core_clk -group apb_clk

# on-chip variation
# The model's setup and hold arcs are written derated, its clock-to-output
# arcs are not, so the derate is set on cell delays alone.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

# The core's registers stand at the model's mean insertion delay, taken late
# for max paths and early for min paths, as sign-off takes the register pin
# that it counts the budgets from.
proc budget_inputs {clock budget ports} {
    upvar #0 ${clock}_insertion insertion
    set_input_delay -clock ${clock}_clk -max [expr {$budget + 1.05 * $insertion}] $ports
    set_input_delay -clock ${clock}_clk -min [expr {0.95 * $insertion}] $ports
}

proc budget_outputs {clock budget ports} {
    upvar #0 ${clock}_insertion insertion
    set_output_delay -clock ${clock}_clk -max [expr {$budget - 1.05 * $insertion}] $ports
    set_output_delay -clock ${clock}_clk -min [expr {-0.95 * $insertion}] $ports
}

# west: load and store issue, verdicts
budget_inputs core 720 [get_ports ldi*]
budget_inputs core 500 [get_ports sti*]
budget_outputs core 720 [get_ports {ldv* stv*}]

# east: forwarded data
budget_outputs core 555 [get_ports fwd*]

# north: ROB head, flush and retire, violation
budget_inputs core 445 [get_ports rob_*]
budget_outputs core 610 [get_ports viol*]

# south: APB
budget_inputs apb 4000 [get_ports -filter "direction == input" apb_p*]
budget_outputs apb 4000 [get_ports -filter "direction == output" apb_p*]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {ldi* sti* rob_* apb_p*}]
set_load 4 [all_outputs]
