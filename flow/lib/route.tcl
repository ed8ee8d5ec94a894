# Stage 8: global and detailed routing
source [file dirname [info script]]/common.tcl

# Hold is repaired in three passes. The platform bars the kit's delay cells (HB1xp67 to
# HB4xp67, by its *xp* pattern), so in release 2.0 every one of 837 hold buffers was a BUFx2 of
# about 11 ps at FF, in chains on the scan, stream and SRAM paths. Freed, the resizer picks
# HB4xp67 (30 to 38 ps at FF for 0.10 um2), and a trial on release 2.0's tree-stage database
# repaired with 482 buffers where it had taken 837. The fine inputs come first: the step
# interface keeps about 12 ps between setup at SS and hold at FF, where an HB4xp67 (75 ps at
# SS) never fits, so its ports are repaired alone with BUFx2 while every other path is
# excepted from hold. Then the delay cells repair the rest, and BUFx2 what they could not fit.
proc hold_repair {} {
  set fine_ports [get_ports $::hold_fine_ports]
  set fine_names [lmap port $fine_ports { get_full_name $port }]
  set excepted_inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $fine_names || $name in $::hold_untouched_inputs} continue
    lappend excepted_inputs $port
  }
  set_false_path -hold -from [all_registers]
  set_false_path -hold -from $excepted_inputs
  repair_timing -hold -hold_margin $::hold_margin_ps
  unset_path_exceptions -hold -from [all_registers]
  unset_path_exceptions -hold -from $excepted_inputs
  utl::info FLW 61 "hold pass 1, [llength $fine_ports] fine ports alone: [hold_buffer_count] hold buffers"

  set delay_cells [get_lib_cells $::hold_delay_cells]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::hold_margin_ps
  set_dont_use $delay_cells
  utl::info FLW 62 "hold pass 2, delay cells: [hold_buffer_count] hold buffers"
  repair_timing -hold -hold_margin $::hold_margin_ps
  utl::info FLW 63 "hold pass 3, buffers: [hold_buffer_count] hold buffers"
}

proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { incr count }
  }
  return $count
}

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
hold_repair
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
  set classes_report $stage_dir/reports/8_groute_classes.txt
  if {[catch {report_path_classes $classes_report slow} message]} {
    utl::error FLW 64 "path class report failed: $message"
  }
  set class_lines 0
  if {[file exists $classes_report]} {
    set handle [open $classes_report]
    set class_lines [llength [split [string trim [read $handle]] \n]]
    close $handle
  }
  if {$class_lines <= [llength $path_class_order]} {
    utl::error FLW 65 "$classes_report has $class_lines lines, expected a header and one for each of [llength $path_class_order] classes"
  }
  exit 0
}
detailed_route -output_drc $stage_dir/reports/8_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations} { utl::warn FLW 60 "$violations routing violations left" }

write_stage 8_route
estimate_parasitics -global_routing
report_stage 8_route
