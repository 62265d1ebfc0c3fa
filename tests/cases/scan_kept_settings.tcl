# the top's pattern before the core reset's synchronizer lost its clear
set unscanned_pattern {u_*reset*sync.stage*}
