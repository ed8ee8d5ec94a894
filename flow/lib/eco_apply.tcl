# Stage 9, second session: the ECO's flavour swaps applied to the routed database as the router
# wrote it. Each swap keeps the cell's outline and pins, so the wires stay as routed.
source [file dirname [info script]]/common.tcl

read_libraries none
read_db $stage_dir/8_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

set ::applied 0
proc eco_swap {name old new} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 90 "ECO names $name, which the routed database lacks" }
  if {[[$inst getMaster] getName] ne $old} { utl::error FLW 91 "$name is [[$inst getMaster] getName], not $old" }
  regsub {_(L|SL|R)$} $old {} old_stem
  regsub {_(L|SL|R)$} $new {} new_stem
  if {$old_stem ne $new_stem} { utl::error FLW 92 "$name from $old to $new is not a flavour swap" }
  set master [$::db findMaster $new]
  if {$master eq "NULL"} { utl::error FLW 93 "no cell $new" }
  if {[$master getWidth] != [[$inst getMaster] getWidth] || [$master getHeight] != [[$inst getMaster] getHeight]} {
    utl::error FLW 94 "$new and $old differ in outline"
  }
  if {![$inst swapMaster $master]} { utl::error FLW 95 "swapMaster failed on $name" }
  incr ::applied
}
source $stage_dir/9_eco_swaps.tcl
utl::info FLW 96 "ECO: $::applied flavour swaps applied to the routed database"

global_connect
check_placement -verbose
write_stage 9_eco
