# sse_core targets of the project's own checks: the first outline's, read by scripts/ and never by the flow
source [file join [file dirname [info script]] .. first_outline targets.tcl]
