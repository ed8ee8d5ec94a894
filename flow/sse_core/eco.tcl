# sse_core ECO edits on the routed database, timed on its extracted wires
# The second routed block missed setup by 12 ps on the APB write path into the table, hold by
# 0.2 ps on one scan input and the slew limit on 162 pins behind one buffer, none of which the
# flow's global-route parasitics showed. Here the cells on every path short of the margins
# change flavour: to SLVT for setup and slew, one flavour slower for hold while setup keeps
# its margin.
eco_slew_swaps
eco_setup_swaps $eco_setup_margin_ps 4
eco_hold_swaps $eco_hold_margin_ps $eco_setup_margin_ps 4
