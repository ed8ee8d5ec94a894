# sse_core ECO edits on the routed database
# The design is not frozen yet, so the step holds no edit. It reconnects the supplies and
# checks the placement, as every ECO round ends.
global_connect
check_placement -verbose
