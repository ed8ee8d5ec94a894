# sse_core ECO round on the routed database
# The first routed block missed hold by up to 10 ps at FF on the stream inputs and setup by
# 4 ps on a clock gate's enable, once parasitics were extracted. This round times the routed
# wires, repairs what is left with the flow's margins, and routes the changed nets again.
set ::clock_tree_built 1
read_constraints
global_route -start_incremental
estimate_parasitics -global_routing

repair_timing -hold -hold_margin $hold_margin_ps
repair_timing -setup -setup_margin $setup_margin_ps

detailed_placement
global_route -end_incremental
detailed_route -output_drc $stage_dir/reports/9_eco_drc.rpt -droute_end_iter 32 -verbose 0
set violations [detailed_route_num_drvs]
if {$violations} { utl::warn FLW 61 "$violations routing violations left after the ECO" }

global_connect
check_placement -verbose
