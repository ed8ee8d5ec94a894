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

# Port inputs keep 3 ps more. Their budgets count from one reference register here and from
# each corner's own at sign-off, and in the first release 1.2 build sign-off read scan_in[6]
# and src_data[63] at 4.9 and 5.7 ps of hold at FF where this stage had left at least 7.
# At 800 ps the step inputs keep only 4 to 7 ps of setup at SS beside 6 to 8 ps of hold at
# FF, and a slower input buffer (LVT to RVT) costs about 5 ps of setup for 2.5 ps of hold, so
# their setup may fall to 1 ps here. This extraction read setup 0.4 ps low against sign-off.
set eco_hold_input_margin_ps 10
set eco_setup_input_floor_ps 1
eco_hold_swaps $eco_hold_input_margin_ps $eco_setup_input_floor_ps 4 [all_inputs]

# The MAC stages stay within 10% of the period of one another, with 5 ps to spare. Without the
# hold buffers of release 1.0 and with the ungated registers clocked at the mean, S1 gained
# 53 ps, and three S2 paths behind heavily loaded Booth flags fell 60 ps below it.
source [file join [file dirname [info script]] mac_stages.tcl]
eco_stage_swaps [expr {0.1 * [get_property [get_clocks clk] period]}] 5 $eco_hold_margin_ps 4
