# Port budgets of the 950 MHz grade on the block's Liberty model, the figures
# of constraints/lsq_top_950.sdc. The session sets core_early, core_late,
# apb_early and apb_late as for the 900 MHz model (model_budgets.sdc).

# clocks at the model's pins
# The clocks are propagated, because an ideal clock would take the model's
# own clock tree paths out of its arcs.
create_clock -name core_clk -period 1052.6 [get_ports core_clk]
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

# outside registers
# Sign-off launches and captures outside the block at its reference register,
# late for max paths and early for min paths, counted from the clock's edge at
# the port. The clock here starts at the same port behind the same driving
# cell, so the delays are set on the clock itself and name no reference pin.
proc budget_inputs {clock budget ports} {
    upvar #0 ${clock}_early early ${clock}_late late
    set_input_delay -clock ${clock}_clk -max [expr {$budget + $late}] $ports
    set_input_delay -clock ${clock}_clk -min $early $ports
}

proc budget_outputs {clock budget ports} {
    upvar #0 ${clock}_early early ${clock}_late late
    set_output_delay -clock ${clock}_clk -max [expr {$budget - $late}] $ports
    set_output_delay -clock ${clock}_clk -min [expr {-$early}] $ports
}

# west: load and store issue, verdicts
budget_inputs core 683 [get_ports ldi*]
budget_inputs core 474 [get_ports sti*]
budget_outputs core 683 [get_ports {ldv* stv*}]

# east: forwarded data
budget_outputs core 526 [get_ports fwd*]

# north: ROB head, flush and retire, violation
budget_inputs core 422 [get_ports rob_*]
budget_outputs core 578 [get_ports viol*]

# south: APB
budget_inputs apb 4000 [get_ports -filter "direction == input" apb_p*]
budget_outputs apb 4000 [get_ports -filter "direction == output" apb_p*]

# drivers and loads
# The clock ports get the BUFx2 too, as in the constraints, because sign-off's
# clock tree starts behind it and the model is written without it.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
