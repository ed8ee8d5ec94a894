# Stage 8: global and detailed routing
source [file dirname [info script]]/common.tcl

read_stage $stage_dir/7_cts.odb
set_layers
# Every routing layer keeps a quarter of its tracks free for detailed routing, as the platform does.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

global_route -congestion_report_file $stage_dir/reports/8_congestion.rpt
estimate_parasitics -global_routing
read_constraints
repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps

# The source stream's and the clk scan chains' inputs have a hold margin of their own. Their
# minimum budget is lowered by the difference while hold is repaired, from the SDC's own
# reference register. At 800 ps sign-off read scan_in[1] and scan_in[7] at 4.6 and 5.5 ps of
# hold at FF, where global routing had seen 12.
set_input_delay {*}$::core_outside -min [expr {$hold_margin_ps - $hold_margin_stream_ps}] \
  [concat $::source_inputs $::scan_inputs]
repair_timing -hold -hold_margin $hold_margin_ps
read_constraints
global_route -start_incremental
detailed_placement
global_route -end_incremental

write_stage 8_groute
report_stage 8_groute
# A trial that is judged at global route stops here (STOP_AFTER_GROUTE=1), with its setup
# paths by class.
if {[info exists ::env(STOP_AFTER_GROUTE)] && $::env(STOP_AFTER_GROUTE)} {
  source [file dirname [info script]]/path_classes.tcl
  report_path_classes $stage_dir/reports/8_groute_classes.txt slow
  exit 0
}
detailed_route -output_drc $stage_dir/reports/8_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations} { utl::warn FLW 60 "$violations routing violations left" }

write_stage 8_route
estimate_parasitics -global_routing
report_stage 8_route
