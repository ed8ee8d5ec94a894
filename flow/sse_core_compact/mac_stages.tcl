# sse_core compact derivative: the first outline's mac_stages script, on this level's settings
source [file join [file dirname [info script]] .. first_outline mac_stages.tcl]
