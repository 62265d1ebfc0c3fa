# endpoint counts of the timing exceptions table for the case analysis and
# the merged mode, which sign-off does not count
set level $::env(EXCEPTION_LEVEL)
set run build/signoff/$level-a

# slow corner libraries
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $nldm/asap7sc7p5t_${group}_${flavour}_SS_nldm_$version.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $nldm/fakeregfile_64x64.lib
read_liberty $nldm/fakeregfile_128x64.lib
if {$level eq "lsq_top"} {
  read_liberty build/lsq_bank/a/abstract/lsq_bank_slow.lib
}

read_verilog $run/layout/final.v
link_design $level
read_spef $run/parasitics/SS.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

proc fanout_endpoints {port} {
  llength [get_fanout -from [get_ports $port] -endpoints_only -flat]
}

proc path_endpoints {args} {
  set pins {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 {*}$args] {
    dict set pins [get_full_name [$end pin]] 1
  }
  dict size $pins
}

# scan_en free
unset_case_analysis [get_ports scan_en]
puts "$level scan_en: [fanout_endpoints scan_en] endpoints"
if {$level eq "lsq_top"} {
  set into_apb [path_endpoints -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks apb_clk]]
  set into_core [path_endpoints -from [get_clocks apb_clk] -through [get_ports scan_en] -to [get_clocks core_clk]]
  puts "$level scan_en: $into_apb from core_clk to apb_clk, $into_core from apb_clk to core_clk"
  set_case_analysis 0 [get_ports scan_en]

  # test_mode free, scan_en as in func
  unset_case_analysis [get_ports test_mode]
  puts "$level test_mode: [fanout_endpoints test_mode] endpoints"
}
