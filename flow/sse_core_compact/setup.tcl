# sse_core compact derivative settings, read by yosys and openroad

# The derivative keeps the first outline's libraries, scan, routing layers and repair margins.
source [file join [file dirname [info script]] .. first_outline setup.tcl]
level_setup sse_core_compact 889

# floorplan
# The outline is sized from the die area goal of 31,800 um2, not from a utilization figure.
# The height stays the macro height and the north channel, 196.83 um of core and 199.53 um of
# die, so the die may be 159.37 um wide. With the margin of 1.35 um on each side the core is
# 156.6 um wide (2,900 sites) and the die 159.3 x 199.53 um (31,784 um2).
set core_width_um 156.6
set target_utilization 0.65

# Channel widths in um, halos included. The lane channels keep 20 um inside their halos as in
# release 2.0, the centre keeps the state store and broadcast, and the west and east channels
# give up the rest. The east channel holds the shadow array two flops to a row (4.55 um with
# its margin) and a spare group (4.0 um) beside it.
set floorplan_regions {
  west      7.0
  u_coef_a0 MY
  lanes_a   24.0
  u_coef_a1 R0
  centre    13.48
  u_coef_b0 MY
  lanes_b   24.0
  u_coef_b1 R0
  east      6.8
}

# placement
set shadow_flops_per_row 2
