set level lsq_top
source [file join [file dirname [info script]] lsq_top.cfg.tcl]

# Global routing over the congested spine reads the tree's insertion about
# 45 ps later than the tree's own estimate and 70 ps later than detailed
# routing does, and the registers of the spine and north strip take the most
# of it (the flush tag to the resolver's half tags reads -87 ps), so
# detailed routing starts from -90 ps.
set detail_route_least_slack -90
