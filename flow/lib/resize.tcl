# Stage 5: electrical repair and setup repair on the global placement
source [file dirname [info script]]/common.tcl

read_stage $stage_dir/4_gplace.odb slow
estimate_parasitics -placement

# Every port meets a buffer of its own before any logic.
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
global_connect

check_constraints 5_resize
report_stage 5_resize
write_stage 5_resize
