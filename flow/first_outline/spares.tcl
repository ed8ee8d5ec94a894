# sse_core spare cells, read by the placement stage and by scripts/spare_cells.tcl

# group mixes
# Every group has a flip-flop, an inverter pair for its QN, and the gates that the control
# logic uses most (AO21, AO22, OA21, NAND2, NOR2, AND2). Control groups add a second flop,
# two OR4 and an OR2 for an OR of eight lane flags, an AO221 for one more term into a read
# data bit, and AOI22 and OAI21.
set spare_kinds {
  base {DFFHQNx1 INVx2 INVx2 NAND2x1 NOR2x1 AND2x2 AO21x1 OA21x2 AO22x1}
  control {DFFHQNx1 INVx2 INVx2 NAND2x1 NOR2x1 AND2x2 AO21x1 OA21x2 AO22x1 AO221x1 OR4x1 OR4x1
           OR2x2 AOI22x1 OAI21x1 DFFHQNx1}
}
set spare_flavour L
set spare_tie_low TIELOx1
set spare_tie_high TIEHIx1

# Spare flops hang on the clock tree of clk, the clock of every register of the core, on an
# ungated leaf where one lies within reach.
set spare_clock clk
set spare_clock_reach_um 25.0
# A spare flop farther than this from its leaf's nearest sink gets a leaf buffer of its own.
set spare_clock_branch_um 15.0

# Every register must lie within this distance of a spare flop.
set spare_reach_um 20.0

# Group places, in um from the core's lower left corner. A column runs up the middle of each
# channel beside the SRAMs at a pitch of 28 um, which reaches 20 um across the widest channel
# (24.5 um). A row at a pitch of 24 um runs along the north channel. The rounding units sit in
# the three inner channels between 43 and 135 um, and the register block in the north channel
# around x = 100 um, so groups there are control groups, with one more between each pair.
set spare_column_pitch_um 28.0
set spare_row_pitch_um 24.0
set spare_round_rows {40.0 140.0}
set spare_register_columns {80.0 115.0}

# Core edges in um
proc spare_core {block} {
  set core [$block getCoreArea]
  lmap dbu [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $dbu }
}

# Channels between the core's edges and the SRAMs, each SRAM widened by the halo: the channels'
# left and right edges, the SRAMs' top and their count
proc spare_channels {block halo} {
  lassign [spare_core $block] x0 y0 x1 y1
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set macros [lsort -real -index 0 $macros]
  set edges [list $x0]
  set macro_top $y0
  foreach macro $macros {
    lassign $macro left right top
    if {$halo == 0} {
      lappend edges $left $right
    } else {
      lappend edges [expr {$left - $halo}] [expr {$right + $halo}]
    }
    set macro_top [expr {max($macro_top, $top)}]
  }
  lappend edges $x1
  list $edges $macro_top [llength $macros]
}

# A column up the middle of each channel, with a control group between each pair of groups
# over the rounding units
proc spare_columns {edges macro_count y0 macro_top} {
  set plan {}
  set channel 0
  foreach {left right} $edges {
    set x [expr {($left + $right) / 2.0}]
    set inner [expr {$channel > 0 && $channel < $macro_count}]
    for {set y [expr {$y0 + $::spare_column_pitch_um / 2}]} {$y < $macro_top} {set y [expr {$y + $::spare_column_pitch_um}]} {
      set round [expr {$inner && $y >= [lindex $::spare_round_rows 0] && $y <= [lindex $::spare_round_rows 1]}]
      lappend plan [list [expr {$round ? "control" : "base"}] $x $y]
      set between [expr {$y + $::spare_column_pitch_um / 2}]
      if {$inner && $between >= [lindex $::spare_round_rows 0] && $between <= [lindex $::spare_round_rows 1]} {
        lappend plan [list control $x $between]
      }
    }
    incr channel
  }
  return $plan
}

# names
proc spare_names {plan} {
  set groups {}
  set index 0
  foreach entry $plan {
    lassign $entry kind x y
    lappend groups [list [format spare_g%02d $index] $kind $x $y]
    incr index
  }
  return $groups
}

proc spare_plan {block} {
  lassign [spare_core $block] x0 y0 x1 y1
  lassign [spare_channels $block 0] edges macro_top macro_count
  set plan [spare_columns $edges $macro_count $y0 $macro_top]

  # north channel
  set y [expr {($macro_top + $y1) / 2.0}]
  lassign $::spare_register_columns register_left register_right
  for {set x [expr {$x0 + $::spare_row_pitch_um / 2}]} {$x < $x1} {set x [expr {$x + $::spare_row_pitch_um}]} {
    set register [expr {$x >= $register_left && $x <= $register_right}]
    lappend plan [list [expr {$register ? "control" : "base"}] $x $y]
  }
  set middle [expr {($register_left + $register_right) / 2.0}]
  lappend plan [list control $middle [expr {($macro_top + $y) / 2.0}]]
  lappend plan [list control $middle [expr {($y + $y1) / 2.0}]]
  spare_names $plan
}

# Cells of a group, left to right: tie cells first, then the mix.
proc spare_cells {group kind} {
  set cells [list [list ${group}_tie_low $::spare_tie_low] [list ${group}_tie_high $::spare_tie_high]]
  set counts {}
  foreach cell [dict get $::spare_kinds $kind] {
    regsub {x[0-9]+$} $cell {} function
    set function [string tolower $function]
    set number [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
    dict set counts $function [expr {$number + 1}]
    lappend cells [list ${group}_${function}_$number $cell]
  }
  return [lmap cell $cells { list [lindex $cell 0] "[lindex $cell 1]_ASAP7_75t_$::spare_flavour" }]
}

# Taps and SRAMs, the fixed cells that a group must not overlap
proc spare_blockers {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Rows that span x, nearest to y first
proc spare_rows {block x_dbu y_dbu} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x_dbu < [$box xMin] || $x_dbu >= [$box xMax]} continue
    lappend rows [list [expr {abs([$box yMin] - $y_dbu)}] [$box xMin] $row]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] { lindex $entry 2 }
}

# Legal origin of a group of the given width: the row nearest the planned place, moved right
# past fixed cells and onto the next nearest row where the row ends first.
proc spare_origin {block blockers x y width} {
  set x_dbu [ord::microns_to_dbu $x]
  set y_dbu [ord::microns_to_dbu $y]
  foreach row [spare_rows $block $x_dbu $y_dbu] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set left [expr {[$box xMin] + (($x_dbu - [$box xMin]) / $site) * $site}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach blocker $blockers {
        lassign $blocker blocker_left blocker_bottom blocker_right blocker_top
        if {$blocker_bottom >= [$box yMax] || $blocker_top <= [$box yMin]} continue
        if {$left < $blocker_right && $left + $width > $blocker_left} {
          set left [expr {[$box xMin] + (($blocker_right - [$box xMin] + $site - 1) / $site) * $site}]
          set moved 1
        }
      }
    }
    if {$left + $width <= [$box xMax]} { return [list $left [$box yMin] [$row getOrient]] }
  }
  error "spare group at ($x, $y) has no room on any row"
}
