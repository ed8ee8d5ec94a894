# sse_core compact derivative: the first outline's ECO edits, on this level's clock
source [file join [file dirname [info script]] .. first_outline eco.tcl]
