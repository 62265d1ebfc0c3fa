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

# Sign-off lists each endpoint's worst path alone, so a port group whose
# paths end where another path is worse has no figure there. The block's
# worst slack of each group is timed here on the same files.
foreach {group pattern direction} $::env(MODEL_GROUPS) {
  set ports [get_ports -quiet -filter "direction == $direction" $pattern]
  set side_of_port [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    set worst none
    set endpoint none
    if {[llength $ports]} {
      foreach end [find_timing_paths $side_of_port $ports -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
          set endpoint [get_full_name [get_property $end endpoint]]
        }
      }
    }
    puts "block $group $delay $worst $endpoint"
  }
}
puts "reference arrival done"
