# Hand-off views of the final block: LEF, netlist, SDC, and Liberty and SPEF of one corner
# (VIEW_CORNER), in a session of its own, since a session with several corners gives every
# timing view the slow clock-to-output.
source [file dirname [info script]]/common.tcl

set corner $::env(VIEW_CORNER)
set view_dir $stage_dir/views
file mkdir $view_dir

# The timing model must not count the SDC's input drivers into its arcs, and OpenSTA keeps a
# driving cell over a later set_drive, so this session reads the SDC without them.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_stage $stage_dir/10_final.odb [list $corner]

if {$corner eq [lindex [dict keys $corners] 0]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog $view_dir/$design.v
  file copy -force [dict get $sdc_modes func] $view_dir/${design}_func.sdc
  file copy -force [dict get $sdc_modes shift] $view_dir/${design}_shift.sdc
}

set ::clock_tree_built 1
read_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
