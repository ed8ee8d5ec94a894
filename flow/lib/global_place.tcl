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
# Each listed port's register, and the buffers and inverters between it and the pin, move to
# the pin's height at the core's edge, ahead of scan stitching, which then chains them by their
# new places. Detailed placement legalizes them later.
proc port_register_path {net output} {
  set path {}
  for {set depth 0} {$depth < 5 && $net ne "NULL"} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { set next [$iterm getInst] }
    }
    if {$next eq ""} { return {} }
    lappend path $next
    set master [[$next getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} { return $path }
    if {![regexp {^(BUF|INV|HB)} $master]} { return {} }
    set net ""
    foreach iterm [$next getITerms] {
      if {$output ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
  }
  return {}
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set margin [ord::microns_to_dbu 0.5]
set moved 0
foreach bterm [$block getBTerms] {
  set listed 0
  foreach pattern $pinned_ports {
    if {[string match $pattern [$bterm getName]]} { set listed 1 }
  }
  if {!$listed} continue
  lassign [$bterm getFirstPinLocation] ok pin_x pin_y
  set x [expr {$pin_x < [$core xCenter] ? [$core xMin] + $margin : [$core xMax] - 4 * $margin}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 2 * $margin)}]
  set path [port_register_path [$bterm getNet] [expr {[$bterm getIoType] eq "OUTPUT"}]]
  if {![llength $path]} { utl::error FLW 80 "no register meets [$bterm getName] through buffers alone" }
  foreach inst $path {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr moved
}
utl::info FLW 81 "$moved port registers moved beside their pins"

source [file dirname [info script]]/scan_stitch.tcl
global_connect
estimate_parasitics -placement

check_constraints 4_gplace
check_macros
check_supplies
report_stage 4_gplace
write_stage 4_gplace
