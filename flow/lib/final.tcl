# Stage 10: fill, final checks and the views for streaming
source [file dirname [info script]]/common.tcl

read_stage $stage_dir/9_eco.odb
filler_placement [lmap vt $vt_list { string cat "FILLER*_ASAP7_75t_$vt" }]
global_connect
check_placement -verbose
check_supplies 1
check_constraints 10_final

write_stage 10_final
write_def $stage_dir/10_final.def
write_verilog $stage_dir/10_final.v
estimate_parasitics -global_routing
report_stage 10_final
