# Stage 7: clock tree, then setup and hold repair against the propagated clocks
source [file dirname [info script]]/common.tcl
source [file dirname $::env(SETUP)]/clock.tcl

read_stage $stage_dir/6_dplace.odb
estimate_parasitics -placement

set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets
set_placement_padding -global -left 0 -right 0
detailed_placement

# Port budgets follow the tree, so the SDC is read again with the tree in place.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Slew and capacitance first, with the tree's loads and a margin for routing, which lengthens
# the nets that placement estimated.
repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement

check_placement -verbose -report_file_name $stage_dir/reports/7_cts_placement.json
check_constraints 7_cts
report_clock_skew > $stage_dir/reports/7_cts_skew.txt
report_stage 7_cts
write_stage 7_cts
