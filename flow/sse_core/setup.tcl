# sse_core settings: the specification's grade, 1.125 GHz on the first outline, read by yosys and
# openroad. The outline, macros, channels, pins, grid, spare plan and scan plan are the first
# outline's, shared with sse_core_1g25.
source [file join [file dirname [info script]] .. first_outline setup.tcl]
level_setup sse_core 889
