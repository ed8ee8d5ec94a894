# Stage 4: global placement, scan stitching and the placement checks
source [file dirname [info script]]/common.tcl

read_stage $stage_dir/3_scan.odb slow

# the block's own cells placed ahead of global placement, if it has any
set preplaced {}
set preplace_file [file dirname $::env(SETUP)]/preplace.tcl
if {[file exists $preplace_file]} { source $preplace_file }
global_placement -density $place_density -timing_driven -routability_driven
foreach inst $preplaced { $inst setPlacementStatus PLACED }

# port registers beside their pins
# Each listed output's register, and the buffers and inverters between it and the pin, move to
# the pin's height at the core's edge, ahead of scan stitching, which then chains them by their
# new places. Detailed placement legalizes them later.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set listed 0
  foreach pattern $pinned_output_ports {
    if {[string match $pattern [$bterm getName]]} { set listed 1 }
  }
  if {!$listed} continue
  lassign [$bterm getFirstPinLocation] ok pin_x pin_y
  set margin [ord::microns_to_dbu 0.5]
  set x [expr {$pin_x < [$core xCenter] ? [$core xMin] + $margin : [$core xMax] - 4 * $margin}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 2 * $margin)}]
  set net [$bterm getNet]
  set path {}
  for {set depth 0} {$depth < 5 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    lappend path $driver
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} break
    if {![regexp {^(BUF|INV|HB)} $master]} { set path {}; break }
    set net [[lindex [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
  }
  if {![llength $path] || ![regexp {^(DFF|SDF)} [[[lindex $path end] getMaster] getName]]} {
    utl::error FLW 80 "no register drives [$bterm getName] through buffers alone"
  }
  foreach inst $path {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr moved
}
utl::info FLW 81 "$moved output registers moved beside their pins"

source [file dirname [info script]]/scan_stitch.tcl
global_connect
estimate_parasitics -placement

check_constraints 4_gplace
check_macros
check_supplies
report_stage 4_gplace
write_stage 4_gplace
