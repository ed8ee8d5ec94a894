# Stage 4: global placement, scan stitching and the placement checks
source [file dirname [info script]]/common.tcl

read_stage $stage_dir/3_scan.odb slow

global_placement -density $place_density -timing_driven -routability_driven
source [file dirname [info script]]/scan_stitch.tcl
global_connect
estimate_parasitics -placement

check_constraints 4_gplace
check_macros
check_supplies
report_stage 4_gplace
write_stage 4_gplace
