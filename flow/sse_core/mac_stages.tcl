# sse_core: the first outline's mac_stages script, shared with sse_core_1g25
source [file join [file dirname [info script]] .. first_outline mac_stages.tcl]
