read_liberty $::env(MODEL_LIB)
read_liberty $::env(DRIVER_LIB)
read_verilog $::env(MODEL_NETLIST)
link_design $::env(MODEL_TOP)

set core_early $::env(CORE_EARLY)
set core_late $::env(CORE_LATE)
set apb_early $::env(APB_EARLY)
set apb_late $::env(APB_LATE)
source $::env(MODEL_BUDGETS)

# worst slack of each port group, setup as max and hold as min
puts "units [sta::unit_scale_abbreviation time]s"
foreach {group pattern direction} $::env(MODEL_GROUPS) {
  set ports [get_ports -quiet -filter "direction == $direction" $pattern]
  set side_of_port [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    set worst none
    if {[llength $ports]} {
      foreach end [find_timing_paths $side_of_port $ports -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    puts "group $group $delay $worst"
  }
}
puts "model timing done"
