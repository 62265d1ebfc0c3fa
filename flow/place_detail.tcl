source [file dirname [info script]]/setup.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl

read_physical
read_timing slow
read_db $results/5_scan_stitch.odb
set stage 6_place_detail
source $flow_dir/timing.tcl

detailed_placement

# spare groups in the free sites of the legal placement
source $flow_dir/spares.tcl
insert_spares

optimize_mirroring
improve_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

estimate_parasitics -placement
report_stage $stage

write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog -remove_cells [list $tap_master] $results/$stage.v
