# sse_core: the first outline's preplace script, shared with sse_core_1g25
source [file join [file dirname [info script]] .. first_outline preplace.tcl]
