# CTRL.count_freeze and the revision byte's first metal revision, in spare
# cells of the routed base. Cells of the base are named as synthesis named
# them, and each is checked for the kind that the edit needs, because a
# repair that remapped one would change its pins.
proc expect {name pattern} {
  set inst [find_inst $name]
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "$name is [[$inst getMaster] getName], where the change needs $pattern"
  }
  return $inst
}

# nets of the base
set data_register [expect {u_apb.request_data$_DFFE_PP_} SDFH*]
set filter_register [expect {u_csr.ctrl_filter_disable_q$_SDFFE_PP0P_} SDFH*]
set read_register [expect {u_csr.read_data[1]$_DFF_P_} SDFH*]
# the APB side's start of a transfer, and its complement
set transfer_hold [output_net [expect _11364_ OA33*] Y]
set transfer_start [output_net [expect _11365_ INV*] Y]
# the CTRL write enable, its complement and the core reset, at the filter bit's next state
set ctrl_next [expect _13408_ OA222*]
set ctrl_write_n [pin_net [$ctrl_next getName] A1]
set ctrl_write [pin_net [$ctrl_next getName] B1]
set core_reset [pin_net [[expect _13409_ NOR2*] getName] A]
# the complement of the read value's bit 1
set read_value_n [pin_net [[expect _10378_ INV*] getName] A]

# request_data[1] on the APB side, loaded with request_data[0]
set data_flop [take_spare flop $data_register]
set data_mux [take_spare mux2 $data_register]
set data_inv [take_spare inv $data_register]
attach $data_flop CLK [pin_net [$data_register getName] CLK]
set data_n [output_net $data_flop QN]
attach $data_inv A $data_n
set data [output_net $data_inv Y]
attach $data_mux A1 $transfer_hold
attach $data_mux A2 $data
attach $data_mux B1 $transfer_start
# the new input gets a buffer beside its pin, as every input has
set port_buffer [take_spare_at buf {*}[port_centre {apb_pwdata[1]}] {apb_pwdata[1]}]
attach $port_buffer A [port_net {apb_pwdata[1]}]
attach $data_mux B2 [output_net $port_buffer Y]
attach $data_flop D [output_net $data_mux Y]

# count_freeze on the core side, written and reset with filter_disable:
# D = !reset & (write ? data : freeze), built as a NOR of the reset and the
# complement of the next value
set freeze_flop [take_spare flop $filter_register]
set freeze_mux [take_spare mux2 $filter_register]
set freeze_nor [take_spare nor2 $filter_register]
attach $freeze_flop CLK [pin_net [$filter_register getName] CLK]
set freeze_n [output_net $freeze_flop QN]
attach $freeze_mux A1 $ctrl_write
attach $freeze_mux A2 $data_n
attach $freeze_mux B1 $ctrl_write_n
attach $freeze_mux B2 $freeze_n
attach $freeze_nor A $core_reset
attach $freeze_nor B [output_net $freeze_mux Y]
attach $freeze_flop D [output_net $freeze_nor Y]

# Each counter's gate enable is held low while the freeze is set. The
# flop's output alone reached the nine gates with 455 ps of slew, so a
# buffer beside it drives one buffer among each three gates, nearest first.
set gates {}
foreach counter {loads_accepted stores_accepted forwards replay_bank replay_full replay_two filter_skips
    violations retire_ignored} {
  set gate [expect u_csr.u_$counter.u_clock_gate.u_icg ICG*]
  lassign [centre $gate] x y
  lassign [centre $freeze_flop] fx fy
  lappend gates [list [expr {abs($x - $fx) + abs($y - $fy)}] $gate]
}
set gates [lmap entry [lsort -integer -index 0 $gates] {lindex $entry 1}]
set root_buffer [take_spare buf $freeze_flop]
attach $root_buffer A $freeze_n
set freeze_root [output_net $root_buffer Y]
foreach {first second third} $gates {
  set branch_buffer [take_spare buf $second]
  attach $branch_buffer A $freeze_root
  set freeze_branch [output_net $branch_buffer Y]
  foreach gate [list $first $second $third] {
    set enable [pin_net [$gate getName] ENA]
    set cell [take_spare and2 $gate]
    attach $cell A $enable
    attach $cell B $freeze_branch
    attach $gate ENA [output_net $cell Y]
  }
}

# CTRL reads count_freeze as bit 1: the read value's bit 1 gains
# index == 1 & freeze, with index == 1 = !index0_n & index1_n & index2_n & index3_n
set index_n {}
foreach bit {0 1 2 3} {
  lappend index_n [output_net [expect [string map [list N $bit] {u_apb.request_index[N]$_DFFE_PP_}] SDFH*] QN]
}
set upper [take_spare and2 $read_register]
attach $upper A [lindex $index_n 1]
attach $upper B [lindex $index_n 2]
set upper_n [take_spare nand2 $read_register]
attach $upper_n A [output_net $upper Y]
attach $upper_n B [lindex $index_n 3]
set index_one [take_spare nor2 $read_register]
attach $index_one A [lindex $index_n 0]
attach $index_one B [output_net $upper_n Y]
set freeze [take_spare inv $read_register]
attach $freeze A $freeze_n
set select_n [take_spare nand2 $read_register]
attach $select_n A [output_net $index_one Y]
attach $select_n B [output_net $freeze Y]
set read_next [take_spare nand2 $read_register]
attach $read_next A $read_value_n
attach $read_next B [output_net $select_n Y]
attach $read_register D [output_net $read_next Y]

# ID reads revision 0x01: bit 0's loads move from its low tie cell to its high one
set low [expect {u_apb.u_revision.g_bit[0].u_low} TIELO*]
set high [expect {u_apb.u_revision.g_bit[0].u_high} TIEHI*]
set low_net [output_net $low L]
set high_net [output_net $high H]
foreach iterm [$low_net getITerms] {
  if {[$iterm getInst] ne $low} {
    attach [$iterm getInst] [[$iterm getMTerm] getName] $high_net
  }
}
