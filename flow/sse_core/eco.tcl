# sse_core ECO edits on the routed database
# No edit stands at present. A repair round here (hold and setup repair with the flow's
# margins, then incremental routing) stopped with DRT-1231 on a scan pin beside the new hold
# buffers, as the runs record says, so the step only reconnects the supplies and checks the
# placement, as every ECO round ends.
global_connect
check_placement -verbose
