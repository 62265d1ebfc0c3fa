source [file dirname [file normalize [info script]]]/../flow/setup.tcl
source $flow_dir/checks.tcl

# one corner a session, or every view takes the slow clock-to-output
set corner $::env(CORNER)
read_physical
read_timing $corner
read_db $::env(LAYOUT)
set stage abstract_$corner
source $flow_dir/timing_tree.tcl

# The model is characterised on sign-off's extraction of this corner, which
# is handed off beside it, so that the model and the SPEF time the same wires.
read_spef $::env(SPEF)

set views $::env(VIEW_DIR)
file mkdir $views
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
