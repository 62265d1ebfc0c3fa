set level lsq_top
source [file join [file dirname [info script]] lsq_top.cfg.tcl]
