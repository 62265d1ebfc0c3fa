# constraints of the merged mode, which leaves scan_en free for the shift paths
set ::SIGNOFF_MODE $sdc_mode
log_begin $results/$stage.sdc.log
read_sdc $::env(SDC)
log_end
check_constraints $results/$stage.sdc.log

source $platform/setRC.tcl
# the platform's clock wire is 51 ohm/um, M5's is 19
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
