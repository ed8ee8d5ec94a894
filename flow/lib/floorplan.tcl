# Stage 2: outline, macros, taps, pins and power grid from the block's floorplan
source [file dirname [info script]]/common.tcl

read_libraries slow
read_verilog $stage_dir/1_synth.v
link_design $design
read_constraints
set_layer_parasitics
check_constraints floorplan

source [file dirname $::env(SETUP)]/floorplan.tcl
set_layers

# One tie cell per load, so no constant net crosses the block
set_dont_use $dont_use
repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]
global_connect

check_macros
check_supplies
report_stage 2_floorplan
write_stage 2_floorplan
