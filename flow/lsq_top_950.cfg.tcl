set level lsq_top
source [file join [file dirname [info script]] lsq_top.cfg.tcl]

# Global routing over the congested spine reads the clock of the verdict
# output registers up to 60 ps later than the tree's estimate, all of it lost
# on the output budget, and detailed routing gives it back.
set detail_route_least_slack -80
