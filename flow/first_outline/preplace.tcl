# sse_core cells placed ahead of global placement, released after it

# shadow buffer at the east pins
# The shadow buffer takes each beat from the east pins with 400 ps of the period inside the
# block. Global placement put its 192 flops in the centre channel, 90 um from the pins, where
# the valid and its enables lost about 110 ps in buffered wire at 800 ps (runs record "1.25 GHz
# grade"). The flops start in an array at half density beside the data pins and stay fixed
# through global placement, so that their input multiplexers are placed next to them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set shadow_flops {}
foreach inst [$block getInsts] {
  if {[string match u_source_buffer.shadow_q* [$inst getName]]} { lappend shadow_flops $inst }
}
if {[llength $shadow_flops] != 192} { utl::error FLW 21 "expected 192 shadow buffer flops, found [llength $shadow_flops]" }

set pin_heights {}
for {set bit 0} {$bit < 48} {incr bit} {
  lassign [[$block findBTerm "src_data\[$bit\]"] getFirstPinLocation] ok pin_x pin_y
  lappend pin_heights $pin_y
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set flop_width [[[lindex $shadow_flops 0] getMaster] getWidth]
set pitch [expr {int(ceil(2.0 * $flop_width / $site_width)) * $site_width}]
if {[info exists shadow_flops_per_row]} {
  set per_row $shadow_flops_per_row
  set array_width [expr {($per_row - 1) * $pitch + $flop_width}]
} else {
  set array_width [ord::microns_to_dbu 10.0]
  set per_row [expr {$array_width / $pitch}]
}
set rows [expr {int(ceil(double([llength $shadow_flops]) / $per_row))}]
set middle [expr {([tcl::mathfunc::min {*}$pin_heights] + [tcl::mathfunc::max {*}$pin_heights]) / 2}]
set bottom [expr {[$core yMin] + (($middle - $rows * $row_height / 2 - [$core yMin]) / $row_height) * $row_height}]
set left [expr {[$core xMin] + (([$core xMax] - [ord::microns_to_dbu 0.5] - $array_width - [$core xMin]) / $site_width) * $site_width}]

set index 0
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $shadow_flops] {
  set row [expr {$index / $per_row}]
  set column [expr {$index % $per_row}]
  $inst setLocation [expr {$left + $column * $pitch}] [expr {$bottom + $row * $row_height}]
  $inst setPlacementStatus FIRM
  incr index
}
set preplaced $shadow_flops
utl::info FLW 22 [format "shadow buffer: %d flops in %d rows at the east edge, %.1f to %.1f um high" \
  [llength $shadow_flops] $rows [ord::dbu_to_microns $bottom] [ord::dbu_to_microns [expr {$bottom + $rows * $row_height}]]]
