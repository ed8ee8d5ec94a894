# sse_core: the first outline's eco script, shared with sse_core_1g25
source [file join [file dirname [info script]] .. first_outline eco.tcl]
