# sse_core ECO edits on the routed database, timed on its extracted wires
# The second routed block missed setup by 12 ps on the APB write path into the table, hold by
# 0.2 ps on one scan input and the slew limit on 162 pins behind one buffer, none of which the
# flow's global-route parasitics showed. Here the cells on every path short of the margins
# change flavour: to SLVT for setup and slew, one flavour slower for hold while setup keeps
# its margin.
#
# The margins cover what is left between this extraction and sign-off, at most 0.5 ps at any
# endpoint at SS or FF in the closure pass's correlation. It comes from the port budgets, which
# here count from one reference register for both corners, while sign-off picks the register
# nearest the mean at each corner.
set eco_setup_margin_ps 2

# Hold keeps 6 ps at FF for the chip's flat timing, which reads hold inside a block 4 to 6 ps
# worse than the block alone, and 1 ps for this extraction's gap.
set eco_hold_margin_ps 7

# Setup is taken up to 20 ps at SS, above release 1.0's 19.2 ps, where hold leaves room. The
# step interface's inputs carry hold buffers that global routing placed against a clock that it
# read 10 ps late, and each costs 28 ps at SS for 10 ps at FF.
set eco_setup_goal_ps 20
eco_slew_swaps
eco_setup_swaps $eco_setup_goal_ps $eco_hold_margin_ps 4
eco_hold_swaps $eco_hold_margin_ps $eco_setup_margin_ps 4

# Port inputs count from one reference register here and from each corner's own at sign-off,
# which read step_strobe's hold at FF 1.65 ps below this session in the release 2.0 build
# (5.7 ps). Their hold margin and setup floor are corrected by the difference
# (signoff_reference_offsets); so corrected, this session's port slacks on sign-off's wires
# equalled sign-off's within 0.01 ps, and the margin keeps 0.5 ps over the 6 ps kept for the
# chip. First the registers that capture them go to SLVT where both checks gain (on
# step_strobe +0.3 ps of hold and +1.4 ps of setup); then the cells on their paths slow down.
# At 800 ps the step inputs keep about 14 ps between setup at SS and hold at FF, and a slower
# input or hold buffer (LVT to RVT) costs 7.3 ps of setup for 1.9 ps of hold, so their setup
# may fall to 0.5 ps.
set eco_hold_input_margin_ps 6.5
set eco_setup_input_floor_ps 0.5
foreach {clock ports} [list clk [concat $::step_inputs $::source_inputs $::scan_inputs] pclk $::apb_inputs] {
  lassign [signoff_reference_offsets $clock fast slow] hold_offset setup_offset
  set margin [expr {$eco_hold_input_margin_ps + max(0.0, $hold_offset)}]
  set floor [expr {$eco_setup_input_floor_ps + max(0.0, $setup_offset)}]
  eco_capture_swaps $ports $margin $eco_hold_margin_ps
  eco_hold_swaps $margin $floor 4 $ports
}

# The MAC stages stay within 10% of the period of one another, with 5 ps to spare. Without the
# hold buffers of release 1.0 and with the ungated registers clocked at the mean, S1 gained
# 53 ps, and three S2 paths behind heavily loaded Booth flags fell 60 ps below it.
source [file join [file dirname [info script]] mac_stages.tcl]
eco_stage_swaps [expr {0.1 * [get_property [get_clocks clk] period]}] 5 $eco_hold_margin_ps 4
