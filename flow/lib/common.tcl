# Shared setup of the openroad stages
source $::env(SETUP)
set_thread_count $threads
set stage_dir $build_dir
file mkdir $stage_dir/reports

# Placement reads the slow corner only, and hold work from the clock tree on reads both.
proc read_libraries {{corners ""}} {
  source $::platform_dir/liberty_suppressions.tcl
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
  if {$corners eq "none"} return
  if {$corners eq ""} { set corners [dict keys $::corners] }
  set ::loaded_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libs [dict get $::corners $corner]] [macro_libs_at [dict get $::corners $corner]]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Any STA warning while the SDC is read (an object that matches nothing, above all) stops the stage.
proc read_constraints {{mode ""}} {
  if {$mode eq ""} { set mode [lindex $::sdc_modes 0] }
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id message} { utl::error STA $id "in the SDC: $message" }
  set failed [catch { read_sdc [dict get $::sdc_modes $mode] } message options]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_lenient ::sta::sta_warn
  if {$failed} { return -options $options $message }

  # Scan enable is left free in the flow, so the enable tree is buffered and scan paths get
  # hold repair. It changes only in shift mode, so it gets the shift period, eleven core cycles.
  # Like every other port it counts from the mean clock arrival at the registers, as the shift
  # constraints time it: from the clock pin, each enable pin would miss hold by the tree's
  # insertion delay and take hold buffers that sign-off does not call for.
  if {$mode eq [lindex $::sdc_modes 0]} {
    set enable [get_ports $::scan_enable_port]
    unset_case_analysis $enable
    set_input_delay {*}[at_mean_arrival clk] 0 $enable
    set cycles [expr {int(floor($::shift_period_ps / [get_property [get_clocks clk] period]))}]
    set_multicycle_path -setup $cycles -from $enable
    set_multicycle_path -hold [expr {$cycles - 1}] -from $enable
    # Into the pclk flops the crossing bound of one core period, counted without clock latency,
    # would take the enable's arrival at the mean clock arrival as data delay. The enable gets
    # the same shift period there.
    set_max_delay [expr {$cycles * [get_property [get_clocks clk] period]}] -from $enable -to [get_clocks pclk]
  }
}

proc set_layer_parasitics {} {
  source $::platform_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops the drop analysis. These are the
  # extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
}

proc set_layers {} {
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# A built tree puts buffers or inverters between the clock port and its sinks. The SDC
# propagates the clocks once the tree is built, so that every stage after it, and the reports,
# time the tree's real latencies and not ideal clocks.
proc clock_tree_present {} {
  set bterm [[ord::get_db_block] findBTerm clk]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return 0 }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc read_stage {odb {corners ""}} {
  read_libraries $corners
  read_db $odb
  set ::clock_tree_built [clock_tree_present]
  read_constraints
  set_layer_parasitics
  set_layers
  set_dont_use $::dont_use
}

proc write_stage {name} {
  write_db $::stage_dir/$name.odb
}

# Unconstrained endpoints, unclocked registers and the like stop the stage.
proc check_constraints {stage} {
  set report $::stage_dir/reports/${stage}_check_setup.txt
  set clean [check_setup -verbose > $report]
  if {!$clean} {
    puts [read [open $report]]
    utl::error FLW 1 "check_setup is not clean after $stage"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 2 "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 3 "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { utl::error FLW 4 "macro $name is off the manufacturing grid" }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 5 "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] != 4} { utl::error FLW 6 "found [llength $macros] macros, expected 4" }
  utl::info FLW 7 "macros: [llength $macros] placed, inside the core, apart"
}

# Before legal placement the cells are off the rails, so the grid is checked alone.
proc check_supplies {{legal 0}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} { utl::warn FLW 8 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
      }
    }
  }
  if {$open} { utl::error FLW 9 "$open supply pins are unconnected" }
  set mode [expr {$legal ? {} : {-floorplanning}}]
  foreach net {VDD VSS} { check_power_grid -net $net {*}$mode }
  utl::info FLW 10 "supplies: every supply pin is on its net, VDD and VSS pass check_power_grid $mode"
}

proc report_stage {stage} {
  set file $::stage_dir/reports/${stage}.txt
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *_SL [$master getName]]} { incr slvt }
    }
  }
  set lines {}
  lappend lines "stage $stage"
  lappend lines [format "core_area_um2 %.0f" $core_area]
  lappend lines [format "cell_area_um2 %.0f" $cell_area]
  lappend lines [format "macro_area_um2 %.0f" $macro_area]
  lappend lines [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  lappend lines "cells $cells"
  lappend lines [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
  foreach corner $::loaded_corners {
    lappend lines [format "setup_wns_%s_ps %.1f" $corner [worst_slack -corner $corner -max]]
    lappend lines [format "setup_tns_%s_ps %.0f" $corner [total_negative_slack -corner $corner -max]]
    lappend lines [format "hold_wns_%s_ps %.1f" $corner [worst_slack -corner $corner -min]]
  }
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::stage_dir/reports/${stage}_setup_paths.txt
}
