source [file dirname [info script]]/setup.tcl
source $flow_dir/checks.tcl

read_physical
read_db $results/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

# scan inputs wait on one tie until the chains are stitched by location
set tie [odb::dbInst_create $block [$db findMaster $tie_low_master] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# each DFFHQN becomes the SDFH of its drive and threshold, whose QN is the same
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF} $name]} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
    if {$unscanned_pattern eq "" || ![string match $unscanned_pattern [$inst getName]]} {
      error "flop [$inst getName] ($name) has no scan twin"
    }
    lappend kept "[$inst getName] ($name)"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  set instance_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  # the scan flop stays in the placement group of the flop that it replaces
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $instance_name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops"

# flops with an asynchronous reset have no scan twin and stay out of the chains
if {[llength $kept]} {
  puts "scan swap: [llength $kept] flops kept out of scan"
  foreach entry $kept {
    puts "  $entry"
  }
}
if {$swapped == 0} {
  error "no flop was replaced"
}

global_connect
check_supplies

write_db $results/3_scan_swap.odb
write_def $results/3_scan_swap.def
