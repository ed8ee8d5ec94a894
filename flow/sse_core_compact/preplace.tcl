# sse_core compact derivative: the first outline's preplace script, on this level's settings
source [file join [file dirname [info script]] .. first_outline preplace.tcl]
