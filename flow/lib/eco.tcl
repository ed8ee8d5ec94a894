# Stage 9: the block's scripted ECO on the routed database
# The routed wires are extracted with the platform's rules and timed at both corners. The edits
# only swap cells between threshold-voltage flavours, whose layouts share every pin and
# outline, so the routed wires stay as they are and the extraction stays valid. The stage
# refuses any other change.
#
# Repair with the resizer here would need its estimates for the nets that it changes, and on a
# routed database it stopped on those (RSZ-0074); an incremental detailed route of the changed
# nets stopped on pin access (DRT-1231) or did not converge.
source [file dirname [info script]]/common.tcl

read_libraries
read_db $stage_dir/8_route.odb
set ::clock_tree_built [clock_tree_present]
set_layer_parasitics
set_layers
set_dont_use $::dont_use
set block [ord::get_db_block]

# This session's wires lose the router's patches to extraction: it writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/9_eco.spef
foreach corner [dict keys $corners] { read_spef -corner $corner $stage_dir/9_eco.spef }

# The SDC is read after the SPEF, because at_mean_arrival picks the port budgets' reference
# register from the clock arrivals that it sees then. Picked before extraction, that register
# lay 4 to 6 ps off the extracted mean, and port inputs read 5.4 ps more hold at FF than at
# sign-off.
read_constraints
report_stage 9_eco_before

set ::eco_masters [dict create]
foreach inst [$block getInsts] { dict set ::eco_masters [$inst getName] [[$inst getMaster] getName] }
set ::eco_swaps 0

# The flavour twin of a cell, or "" when the library has none.
proc vt_twin {master vt} {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL|R)$} $master -> stem old]} { return "" }
  if {$old eq $vt} { return "" }
  set twin ${stem}$vt
  if {[llength [get_lib_cells -quiet */$twin]] == 0} { return "" }
  return $twin
}

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} { return $vt }
  return ""
}

proc swap_cell {name twin} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
  incr ::eco_swaps
}

# Cells on a path that may change flavour: not the endpoint's register, no macro, no clock gate
# and no clock tree cell.
proc path_cells {path_end} {
  set endpoint [file dirname [get_full_name [$path_end pin]]]
  set cells {}
  foreach pin [[$path_end path] pins] {
    # ports have no cell
    set pin_name [get_full_name $pin]
    if {[string first / $pin_name] < 0} continue
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {$name eq $endpoint || $name in $cells} continue
    set master [get_property $inst ref_name]
    if {[regexp {^(fakeram|ICG|TAP|FILL|DECAP)} $master]} continue
    if {[regexp {^clk|^clkbuf|^delaybuf} $name]} continue
    lappend cells $name
  }
  return $cells
}

proc path_cells_of {ends} {
  set names {}
  foreach path_end $ends {
    foreach name [path_cells $path_end] {
      if {$name ni $names} { lappend names $name }
    }
  }
  return $names
}

# Cells to SLVT, each kept only while hold through it stays above the floor; gives the number kept
proc swap_to_slvt {names floor} {
  set changed 0
  foreach name $names {
    set master [get_property [get_cells $name] ref_name]
    set twin [vt_twin $master SL]
    if {$twin eq ""} continue
    swap_cell $name $twin
    if {[worst_slack_through [get_cells $name] min] < $floor} {
      swap_cell $name $master
      continue
    }
    incr changed
  }
  return $changed
}

# Setup: cells on paths under the margin at the slow corner go to SLVT, worst path first, while
# the worst hold slack through the cell stays above the hold floor. find_timing_paths and
# worst_slack take and give the SDC's unit (ps); a path end's slack is in seconds.
proc eco_setup_swaps {margin_ps hold_floor_ps rounds} {
  set margin $margin_ps
  set floor [expr {$hold_floor_ps * 1e-12}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin]
    if {![llength $ends]} break
    # Path objects do not outlive a swap, so the cells are gathered first.
    set names [path_cells_of $ends]
    set changed [swap_to_slvt $names $floor]
    utl::info FLW 80 [format "setup round %d: %d endpoints under %.0f ps, %d cells to SLVT, worst setup now %.1f ps" \
      $round [llength $ends] $margin_ps $changed [worst_slack -max]]
    if {!$changed} break
  }
}

# Hold: cells on paths under the margin at the fast corner go one flavour slower (SLVT to the
# routed flavour, LVT to RVT), while the worst setup slack through the cell stays above the
# setup floor.
proc eco_hold_swaps {margin_ps setup_floor_ps rounds {from {}}} {
  set margin $margin_ps
  set floor [expr {$setup_floor_ps * 1e-12}]
  set start [expr {[llength $from] ? [list -from $from] : {}}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin {*}$start]
    if {![llength $ends]} break
    set names [path_cells_of $ends]
    set changed 0
    foreach name $names {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      set vt [vt_of $master]
      set slower [dict get {SL L L R R ""} $vt]
      if {$slower eq ""} continue
      set twin [vt_twin $master $slower]
      if {$twin eq ""} continue
      swap_cell $name $twin
      if {[worst_slack_through [get_cells $name]] < $floor} {
        swap_cell $name $master
        continue
      }
      incr changed
    }
    utl::info FLW 81 [format "hold round %d: %d endpoints under %.0f ps, %d cells slowed, worst hold now %.1f ps" \
      $round [llength $ends] $margin_ps $changed [worst_slack -min]]
    if {!$changed} break
  }
}

# MAC stages: cells on paths into a stage that lies further than the band, less a margin,
# below the best stage's worst slack go to SLVT while hold through them stays above the floor.
# mac_stage_endpoints comes from the block's own stage list.
proc eco_stage_swaps {band_ps margin_ps hold_floor_ps rounds} {
  set floor [expr {$hold_floor_ps * 1e-12}]
  lassign [mac_stage_endpoints] endpoints unknown
  for {set round 1} {$round <= $rounds} {incr round} {
    set worst {}
    dict for {stage pins} $endpoints {
      set path_end [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1] 0]
      dict set worst $stage [get_property $path_end slack]
    }
    set goal [expr {[tcl::mathfunc::max {*}[dict values $worst]] - $band_ps + $margin_ps}]
    # A path end lives only until the next search, so each stage's cells are taken at once.
    set names {}
    set ends 0
    dict for {stage pins} $endpoints {
      if {[dict get $worst $stage] >= $goal} continue
      set stage_ends [find_timing_paths -path_delay max -to $pins -group_path_count 1000 -endpoint_path_count 1 -slack_max $goal]
      incr ends [llength $stage_ends]
      foreach name [path_cells_of $stage_ends] {
        if {$name ni $names} { lappend names $name }
      }
    }
    if {!$ends} break
    set changed [swap_to_slvt $names $floor]
    utl::info FLW 87 [format "stage round %d: worst slack by stage %s, %d endpoints under %.1f ps, %d cells to SLVT" \
      $round [dict map {stage slack} $worst { format %.1f $slack }] $ends $goal $changed]
    if {!$changed} break
  }
}

proc worst_slack_through {cell {side max}} {
  set worst 1.0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set paths [find_timing_paths -path_delay $side -through $pin -group_path_count 1 -endpoint_path_count 1]
    foreach path_end $paths { set worst [expr {min($worst, [$path_end slack])}] }
  }
  return $worst
}

# Slew: the driver of each net with a pin over its limit goes to SLVT.
proc slew_violators {} {
  set report $::stage_dir/reports/9_eco_slew.txt
  report_check_types -max_slew -violators -no_line_splits > $report
  set pins {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
      if {$pin ni $pins} { lappend pins $pin }
    }
  }
  close $handle
  return $pins
}

proc eco_slew_swaps {} {
  set pins [slew_violators]
  set drivers {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_full_name [$driver instance]]
      if {$inst ni $drivers} { lappend drivers $inst }
    }
  }
  set changed 0
  foreach name $drivers {
    set twin [vt_twin [get_property [get_cells $name] ref_name] SL]
    if {$twin eq ""} continue
    swap_cell $name $twin
    incr changed
  }
  utl::info FLW 82 "slew: [llength $pins] pins over the limit, $changed of [llength $drivers] drivers to SLVT, [llength [slew_violators]] pins over after"
}

# Port budgets count from the reference register that the SDC's at_mean_arrival picks. Sign-off
# times each corner in a session of its own, where it picks the register nearest the mean
# arrival at that corner; this session, with both corners loaded, picks the one nearest at
# both. The two registers' early latencies at the fast corner and late latencies at the slow
# corner differ, and so do a port input's slacks here and at sign-off. In the release 2.0
# build this session read step_strobe's hold at FF 1.65 ps high and its setup at SS 0.5 ps
# high; with sign-off's register at one corner loaded, the same wires read sign-off's slacks.
# Returns {hold setup} in ps: sign-off's hold of an input at the fast corner is this session's
# less the first, and its setup at the slow corner this session's less the second.
proc reference_latency {pin clock corner side} {
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
  set key [list $clock $corner rise]
  if {![dict exists $times $key]} {
    utl::error FLW 97 "no $side rising latency of $clock at [sta::get_full_name $pin] at corner $corner"
  }
  return [dict get $times $key]
}

proc signoff_reference_offsets {clock fast slow} {
  set keys [array names ::clock_arrival::chosen $clock,*]
  if {[llength $keys] != 1} {
    utl::error FLW 98 "the SDC picked [llength $keys] reference registers for $clock, not one"
  }
  set here $::clock_arrival::chosen([lindex $keys 0])
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner [list $fast $slow] {
    if {![dict exists $means $corner]} { utl::error FLW 99 "no mean arrival of $clock at corner $corner" }
    set ranked {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name $corner]} continue
      set off [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}]
      lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} { utl::error FLW 99 "no rising register of $clock at corner $corner" }
    set own($corner) [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  }
  set hold [expr {1e12 * ([reference_latency $here $name $fast min] - [reference_latency $own($fast) $name $fast min])}]
  set setup [expr {1e12 * ([reference_latency $own($slow) $name $slow max] - [reference_latency $here $name $slow max])}]
  utl::info FLW 89 [format "%s ports count here from %s, at sign-off from %s (%s) and %s (%s): hold %+.2f ps, setup %+.2f ps here against sign-off" \
    $name [sta::get_full_name $here] [sta::get_full_name $own($fast)] $fast [sta::get_full_name $own($slow)] $slow $hold $setup]
  return [list $hold $setup]
}

# Registers that capture a port input short of the hold margin at the fast corner go to SLVT.
# The kit's scan flop at SLVT has about 2 ps less hold time at FF and 4 ps less setup time at
# SS than at LVT, so both checks of the port path gain. A swap is kept only where the port
# path's hold and setup both gain and hold through the register's output stays above the floor.
proc endpoint_slack {pin side ports} {
  set path_end [lindex [find_timing_paths -from $ports -to $pin -path_delay $side] 0]
  if {$path_end eq ""} { return 1.0 }
  return [get_property $path_end slack]
}

proc eco_capture_swaps {ports margin_ps hold_floor_ps} {
  set floor [expr {$hold_floor_ps * 1e-12}]
  set ends [find_timing_paths -from $ports -path_delay min -sort_by_slack -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $margin_ps]
  set pins [lsort -unique [lmap path_end $ends { get_full_name [$path_end pin] }]]
  set changed 0
  foreach pin_name $pins {
    set name [file dirname $pin_name]
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![string match SDF* $master] && ![string match DFF* $master]} continue
    set twin [vt_twin $master SL]
    if {$twin eq ""} continue
    set pin [get_pins $pin_name]
    set hold [endpoint_slack $pin min $ports]
    set setup [endpoint_slack $pin max $ports]
    swap_cell $name $twin
    set pin [get_pins $pin_name]
    if {[endpoint_slack $pin min $ports] <= $hold || [endpoint_slack $pin max $ports] < $setup
        || [worst_slack_through [get_cells $name] min] < $floor} {
      swap_cell $name $master
      continue
    }
    incr changed
  }
  utl::info FLW 88 [format "capture registers: %d port endpoints under %.1f ps of hold, %d registers to SLVT, worst hold now %.1f ps" \
    [llength $pins] $margin_ps $changed [worst_slack -min]]
}

source [file dirname $::env(SETUP)]/eco.tcl

# The swaps are written out and applied to the routed database in a session of its own
# (eco_apply.tcl), since extraction drops the router's patches from the wires of this one.
set handle [open $stage_dir/9_eco_swaps.tcl w]
puts $handle "# flavour swaps of the ECO, written by flow/lib/eco.tcl"
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::eco_masters $name]} { utl::error FLW 83 "ECO added $name; this stage does not route" }
  set old [dict get $::eco_masters $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  puts $handle [list eco_swap $name $old $new]
  incr changed
}
close $handle
if {[llength [$block getInsts]] != [dict size $::eco_masters]} {
  utl::error FLW 85 "ECO removed cells; this stage does not route"
}
utl::info FLW 86 "ECO: $changed cells changed flavour, $::eco_swaps swaps made"
report_stage 9_eco

