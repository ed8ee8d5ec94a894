# sse_core ECO edits on the routed database, timed on its extracted wires
# The second routed block missed setup by 12 ps on the APB write path into the table, hold by
# 0.2 ps on one scan input and the slew limit on 162 pins behind one buffer, none of which the
# flow's global-route parasitics showed. Here the cells on every path short of the margins
# change flavour: to SLVT for setup and slew, one flavour slower for hold while setup keeps
# its margin.
#
# The hold margin is raised from the setup file's 4 ps to 8 ps. On the fourth routed block this
# extraction read +5.3 ps of hold at FF, and sign-off -0.15 ps on one stream input
# (src_data[63] to u_source_buffer.committed). The gap lies on a port path, whose budget
# counts from a register at the mean clock arrival; its cause was not traced further.
set eco_hold_margin_ps 8
eco_slew_swaps
eco_setup_swaps $eco_setup_margin_ps 4
eco_hold_swaps $eco_hold_margin_ps $eco_setup_margin_ps 4
