# sse_core compact derivative: the first outline's floorplan script, on this level's settings
source [file join [file dirname [info script]] .. first_outline floorplan.tcl]
