set level lsq_bank
source [file join [file dirname [info script]] lsq_bank.cfg.tcl]

# the 900 MHz partition's outline, so that the top keeps revision b's
set die_outline {130.896 112.320}
set max_start_utilization 0.56
