# sse_core compact derivative: the first outline's clock script, on this level's settings
source [file join [file dirname [info script]] .. first_outline clock.tcl]
