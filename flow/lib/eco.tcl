# Stage 9: the block's scripted ECO on the routed database
source [file dirname [info script]]/common.tcl

read_stage $stage_dir/8_route.odb
source [file dirname $::env(SETUP)]/eco.tcl
write_stage 9_eco
estimate_parasitics -global_routing
report_stage 9_eco
