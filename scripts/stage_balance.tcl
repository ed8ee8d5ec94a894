# MAC stage balance at the slow corner (openroad; DB=placed or routed database)
source [file join [file dirname [info script]] database.tcl]

set work build/scripts/stage_balance
file mkdir $work
open_database $db_file slow $work

set period [get_property [get_clocks clk] period]
set band [expr {0.1 * $period}]

# lane registers by stage
# Yosys names a flop after one net on its output, and for some lane registers that is a later
# alias: S1 Booth signs enter the partial-product rows (product_row, level1_row), S2 rows pass
# into level 3 unchanged (level3_row), bit 0 of the S3 sum is merge_sum, and S4 drives the
# lane's outputs (acc_*). A lane flop that fits no stage stops the check.
set stage_names {
  S1 {s1_ product_row level1_row}
  S2 {s2_ level3_row}
  S3 {s3_ merge_sum}
  S4 {s4_ acc_}
}
# the lane's own reset register is no MAC stage
set not_stage {local_rst_n_q}
set endpoints {}
set unknown {}
foreach pin [get_pins */D] {
  set name [get_full_name $pin]
  if {![regexp {^g_lane\[\d+\]\.u_lane_[a-z]+\.(.+)/D$} $name -> register]} continue
  if {![is_flop [get_name [[$pin instance] liberty_cell]]]} continue
  set found ""
  foreach prefix $not_stage {
    if {[string match "${prefix}*" $register]} { set found none }
  }
  if {$found eq "none"} continue
  dict for {stage prefixes} $stage_names {
    foreach prefix $prefixes {
      if {[string match "${prefix}*" $register]} { set found $stage }
    }
  }
  if {$found eq ""} { lappend unknown $name } else { dict lappend endpoints $found $pin }
}
if {[llength $unknown]} {
  give_up "lane flops of no stage: [llength $unknown], for example [join [lrange $unknown 0 4] {, }]"
}

# worst path into each stage
set slacks {}
dict for {stage prefixes} $stage_names {
  if {![dict exists $endpoints $stage]} { give_up "$stage: no lane flops named [join $prefixes {, }]" }
  set pins [dict get $endpoints $stage]
  set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { give_up "$stage: none of [llength $pins] endpoints is timed" }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} { give_up "$stage: slack '$slack' is not a number" }
  dict set slacks $stage $slack
  puts [format "%s %5d endpoints  worst slack %7.1f ps  from %s  to %s" $stage [llength $pins] $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set values [dict values $slacks]
set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
dict for {stage slack} $slacks {
  puts [format "FIGURE mac_%s_slack_ps %.1f" [string tolower $stage] $slack]
}
puts [format "FIGURE mac_stage_spread_ps %.1f" $spread]
puts [format "note: limit %.1f ps, 10%% of the %.0f ps period" $band $period]
if {$spread <= $band} {
  puts PASS
} else {
  puts FAIL
  exit 1
}
