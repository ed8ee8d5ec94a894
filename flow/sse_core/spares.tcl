# sse_core: the first outline's spares script, shared with sse_core_1g25
source [file join [file dirname [info script]] .. first_outline spares.tcl]
