# Setup paths by class at the slow corner: worst slack, endpoints below 0 and below +30 ps, the
# clock skew on each class's worst path and what an SLVT swap of the failing paths would buy.
# Sourced by a flow stage, or by scripts/path_classes.tcl on a saved database.

source [file join [file dirname $::env(SETUP)] mac_stages.tcl]

set path_class_order {round S1 S2 S3 S4 sram_read sram_write step stream apb crossing reset clock_gate other}

# class of one path from its start and end pins
proc path_class {start end start_clock end_clock} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [expr {[$start is_top_level_port]}]
  set end_port [expr {[$end is_top_level_port]}]
  set ports [concat [expr {$start_port ? $start_name : ""}] [expr {$end_port ? $end_name : ""}]]
  foreach port $ports {
    if {[string match step_* $port]} { return step }
    if {[string match src_* $port]} { return stream }
    if {[regexp {^(psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)} $port]} { return apb }
    if {$port in {rst_n presetn}} { return reset }
  }
  if {$start_clock ne $end_clock} { return crossing }
  if {[regexp {reset_sync|local_rst_n_q|rst_n_q} $start_name]} { return reset }
  set end_cell [get_name [[$end instance] liberty_cell]]
  set start_cell [expr {$start_port ? "" : [get_name [[$start instance] liberty_cell]]}]
  if {[string match fakeram* $start_cell]} { return sram_read }
  if {[string match fakeram* $end_cell]} { return sram_write }
  if {[string match ICG* $end_cell]} { return clock_gate }
  if {[regexp {\.u_round_[ab]\.} $end_name]} { return round }
  if {[regexp {^g_lane\[\d+\]\.u_lane_[a-z]+\.(.+)/D$} $end_name -> register]} {
    foreach prefix $::mac_not_stage {
      if {[string match "${prefix}*" $register]} { return other }
    }
    dict for {stage prefixes} $::mac_stage_names {
      foreach prefix $prefixes {
        if {[string match "${prefix}*" $register]} { return $stage }
      }
    }
  }
  return other
}

# launch and capture clock network delays of one path, from its full report
proc path_clock_delays {path_end} {
  # The session keeps the format of the last report_checks. The clock-expanded report that
  # report_stage writes lists the tree's buffers and has no clock network delay line, so the
  # format is set here.
  sta::set_report_path_format full
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set text [sta::redirect_string_end]

  # the increment comes first on a report line
  set lines [split $text "\n"]
  set split_at [lsearch -regexp $lines {data arrival time}]
  if {$split_at < 0} { return {} }
  set found {}
  foreach part [list [lrange $lines 0 $split_at] [lrange $lines $split_at end]] {
    set match [regexp -all -line -inline {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} [join $part "\n"]]
    # A missing delay is kept as "-". Tcl reads the string "nan" as a number, and an expr
    # that returns it stops with a domain error.
    if {[llength $match] == 2} {
      lappend found [lindex $match 1]
    } else {
      lappend found -
    }
  }
  return $found
}

proc fmt {value} {
  if {![string is double -strict $value]} { return - }
  format %.1f $value
}

proc path_instances {path_end} {
  set names {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    set cell [get_name [$inst liberty_cell]]
    if {[regexp {^(DFF|SDF|ICG|fakeram|TAP)} $cell]} continue
    lappend names [get_full_name $inst]
  }
  lsort -unique $names
}

# a netlist name as a pattern that matches only itself
proc exact {name} { string map {[ \\[ ] \\] * \\* ? \\?} $name }

# SLVT twin of a kit cell, or "" when it has none or is already SLVT
proc slvt_twin {cell} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $cell -> base vt]} { return "" }
  set twin ${base}_ASAP7_75t_SL
  if {[get_lib_cells -quiet */$twin] eq ""} { return "" }
  return $twin
}

proc swap_slvt {instances} {
  set undo {}
  foreach name $instances {
    set inst [get_cells [exact $name]]
    set cell [get_name [$inst liberty_cell]]
    set twin [slvt_twin $cell]
    if {$twin eq ""} continue
    replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    lappend undo $name $cell
  }
  return $undo
}

proc swap_back {undo} {
  foreach {name cell} $undo {
    replace_cell [get_cells [exact $name]] [lindex [get_lib_cells */$cell] 0]
  }
}

proc endpoint_slack {pin corner} {
  set paths [find_timing_paths -path_delay max -corner $corner -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} { return "" }
  get_property [lindex $paths 0] slack
}

proc report_path_classes {file {corner slow}} {
  # Path ends are only valid until the next search, so everything is read off them first.
  set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 30 -sort_by_slack]
  set counts {}
  foreach class $::path_class_order { dict set counts $class [list 0 0 {}] }
  set failing_ends 0
  set failing_instances {}
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class [path_class $start $end [get_name [get_property $path startpoint_clock]] \
      [get_name [get_property $path endpoint_clock]]]
    lassign [dict get $counts $class] below_zero below_margin worst
    set slack [get_property $path slack]
    incr below_margin
    if {$slack < 0} {
      incr below_zero
      incr failing_ends
      lappend failing_instances {*}[path_instances $path]
    }
    if {$worst eq ""} {
      set delays [path_clock_delays $path]
      if {$delays eq ""} { error "path_classes: no clock network delays in the report of $class's worst path" }
      set worst [list $slack [get_full_name $start] [get_full_name $end] $delays [path_instances $path]]
    }
    dict set counts $class [list $below_zero $below_margin $worst]
  }

  set lines {}
  lappend lines [format "%-11s %8s %6s %6s %8s %8s %8s  %s" class worst_ps "<0" "<30" launch capture skew "worst path, and its slack with its cells in SLVT"]
  foreach class $::path_class_order {
    lassign [dict get $counts $class] below_zero below_margin worst
    if {$worst eq ""} {
      lappend lines [format "%-11s %8s %6d %6d" $class "-" 0 0]
      continue
    }
    lassign $worst slack start_name end_name delays instances
    lassign $delays launch capture
    set swapped ""
    if {$slack < 0} {
      set undo [swap_slvt $instances]
      set end [get_pins -quiet [exact $end_name]]
      if {$end eq ""} { set end [get_ports $end_name] }
      set after [endpoint_slack $end $corner]
      swap_back $undo
      set swapped [format "SLVT %d cells: %.1f ps" [expr {[llength $undo] / 2}] $after]
    }
    set skew -
    if {[string is double -strict $launch] && [string is double -strict $capture]} {
      set skew [format %.1f [expr {$capture - $launch}]]
    }
    lappend lines [format "%-11s %8.1f %6d %6d %8s %8s %8s  %s -> %s  %s" $class $slack $below_zero \
      $below_margin [fmt $launch] [fmt $capture] $skew $start_name $end_name $swapped]
  }

  # every failing endpoint's worst path in SLVT at once
  set failing_instances [lsort -unique $failing_instances]
  set total [llength [get_cells -hierarchical *]]
  if {$failing_ends > 0} {
    set undo [swap_slvt $failing_instances]
    set wns [worst_slack -corner $corner -max]
    set tns [total_negative_slack -corner $corner -max]
    set ends_after [llength [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
    swap_back $undo
    lappend lines [format "SLVT swap of every failing path: %d endpoints, %d cells swapped (%.1f%% of %d), worst slack %.1f ps, total negative %.0f ps, failing endpoints %d" \
      $failing_ends [expr {[llength $undo] / 2}] [expr {50.0 * [llength $undo] / $total}] $total $wns $tns $ends_after]
  }
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}
