# sse_core compact derivative spare cells, read by the placement stage and by scripts/spare_cells.tcl

# Group mixes, clocking and reach are the first outline's.
source [file join [file dirname [info script]] .. first_outline spares.tcl]

# Group places are laid out from the outline. A column runs up the middle of each channel's free
# width (between the core edge and the halos) at a pitch of 28 um. The north row is cut into
# equal slots across the core width, a group in the middle of each, so the reach there is half a
# slot and half the channel's height. The register block sits in the north channel under the
# APB pins, so the slots over it and two groups beside it are control groups.
set spare_north_slots 7
set spare_register_span {0.36 0.64}

proc spare_plan {block} {
  lassign [spare_core $block] x0 y0 x1 y1
  lassign [spare_channels $block $::macro_halo_um] edges macro_top macro_count
  set plan [spare_columns $edges $macro_count $y0 $macro_top]

  # north row
  set y [expr {($macro_top + $::macro_halo_um + $y1) / 2.0}]
  set slot [expr {($x1 - $x0) / $::spare_north_slots}]
  lassign [lmap share $::spare_register_span { expr {$x0 + $share * ($x1 - $x0)} }] register_left register_right
  for {set index 0} {$index < $::spare_north_slots} {incr index} {
    set x [expr {$x0 + ($index + 0.5) * $slot}]
    set register [expr {$x >= $register_left && $x <= $register_right}]
    lappend plan [list [expr {$register ? "control" : "base"}] $x $y]
  }
  set middle [expr {($register_left + $register_right) / 2.0}]
  lappend plan [list control $middle [expr {($macro_top + $::macro_halo_um + $y) / 2.0}]]
  lappend plan [list control $middle [expr {($y + $y1) / 2.0}]]
  spare_names $plan
}

# Legal origin of a group centred on the planned place: the nearest row, and in it the nearest
# free span, searched outward a site at a time. A group never leaves its row, since the narrow
# west and east channels leave a group less than a micron to spare.
proc spare_origin {block blockers x y width} {
  set x_dbu [ord::microns_to_dbu $x]
  set y_dbu [ord::microns_to_dbu $y]
  foreach row [spare_rows $block $x_dbu $y_dbu] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set wanted [expr {[$box xMin] + round(double($x_dbu - $width / 2 - [$box xMin]) / $site) * $site}]
    set sites [expr {([$box xMax] - [$box xMin]) / $site}]
    for {set step 0} {$step <= 2 * $sites} {incr step} {
      set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
      set left [expr {$wanted + $shift}]
      if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
      set free 1
      foreach blocker $blockers {
        lassign $blocker blocker_left blocker_bottom blocker_right blocker_top
        if {$blocker_bottom >= [$box yMax] || $blocker_top <= [$box yMin]} continue
        if {$left < $blocker_right && $left + $width > $blocker_left} { set free 0; break }
      }
      if {$free} { return [list $left [$box yMin] [$row getOrient]] }
    }
  }
  error "spare group at ($x, $y) has no room on any row"
}
