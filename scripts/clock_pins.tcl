# the kit's libraries time pins of a few cells from their outputs
suppress_msg 1212
foreach file [split [string trim $::env(CLOCK_LIBS)] \n] {
  read_liberty $file
}
read_verilog $::env(CLOCK_NETLIST)
link_design lsq_top
# sign-off writes its constraints in ns, and the kit's libraries are in ps
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(CLOCK_SDC)
read_spef $::env(CLOCK_SPEF)

puts "units [sta::unit_scale_abbreviation time]s"
foreach pin [get_pins u_bank*/clk] {
  puts "pin [get_full_name $pin]"
  report_arrival -digits 4 $pin
}
puts "clock pins done"
