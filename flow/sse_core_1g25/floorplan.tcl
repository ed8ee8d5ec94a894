# sse_core_1g25: the first outline's floorplan script, shared with sse_core
source [file join [file dirname [info script]] .. first_outline floorplan.tcl]
