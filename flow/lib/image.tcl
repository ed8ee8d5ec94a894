# Layout picture of the placed block: cells, macros and M3 and M4, without the grid
source [file dirname [info script]]/common.tcl

read_libraries none
read_db $stage_dir/6_dplace.odb
set options {}
foreach layer {M1 V1 M2 V2 V3 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1000 {*}$options $stage_dir/reports/6_dplace.png
