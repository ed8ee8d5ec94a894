# Layout picture of a stage (IMAGE_STAGE, default the placed block): cells, macros and the
# signal layers, without the supply grid
source [file dirname [info script]]/common.tcl

set image_stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "6_dplace"}]
read_libraries none
read_db $stage_dir/$image_stage.odb
set options {}
foreach layer {M1 V1 V2 V3 V4 V5 V6 V7 M8 V8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
if {$image_stage eq "6_dplace"} {
  foreach layer {M2 M5 M6 M7} { lappend options -display_option [list Layers/$layer false] }
}
save_image -width 1000 {*}$options $stage_dir/reports/$image_stage.png
