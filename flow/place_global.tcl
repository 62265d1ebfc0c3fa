source [file dirname [info script]]/setup.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl

read_physical
read_timing slow
read_db $results/3_scan_swap.odb
set stage 4_place_global
source $flow_dir/timing.tcl

# wire length alone while the scan inputs still share one tie
global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding

estimate_parasitics -placement
report_stage $stage

write_db $results/$stage.odb
write_def $results/$stage.def
