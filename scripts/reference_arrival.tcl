# the kit's libraries time pins of a few cells from their outputs
suppress_msg 1212
foreach file [split [string trim $::env(REFERENCE_LIBS)] \n] {
  read_liberty $file
}
read_verilog $::env(REFERENCE_NETLIST)
link_design lsq_top

# The constraints take sign-off's reference pins as named, because they would
# otherwise measure the mean arrival themselves.
set ::port_reference_pin(core_clk) $::env(CORE_REFERENCE)
set ::port_reference_pin(apb_clk) $::env(APB_REFERENCE)
read_sdc $::env(REFERENCE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REFERENCE_SPEF)

puts "units [sta::unit_scale_abbreviation time]s"
foreach clock {core_clk apb_clk} {
  puts "reference $clock"
  report_arrival -digits 3 [get_pins $::port_reference_pin($clock)]
}
puts "reference arrival done"
