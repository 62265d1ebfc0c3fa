source [file dirname [file normalize [info script]]]/../flow/setup.tcl
source $flow_dir/corners.tcl

# every corner in one session, so that each reference pin suits all of them
set corners {slow typical fast}
read_physical
read_corners $corners
read_db $::env(LAYOUT)
read_corner_spef $corners $::env(SPEF)

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE)
read_sdc $::env(SDC)
write_sdc $::env(OUT)
