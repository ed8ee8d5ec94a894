# Endpoint slacks and register clock arrivals of a database under one stage's parasitics (openroad)
# ESTIMATE is placement (the clock tree stage's estimate), global_route (a database written
# after global routing) or extracted (SPEF names the file). OUT is the prefix of two tables.
source [file join [file dirname [info script]] .. .. flow lib common.tcl]

foreach name {DB ESTIMATE OUT} {
  if {![info exists ::env($name)]} { utl::error FLW 90 "$name is not set" }
}
set estimate $::env(ESTIMATE)
if {$estimate ni {placement global_route extracted}} { utl::error FLW 91 "unknown estimate $estimate" }
read_libraries
read_db $::env(DB)
set ::clock_tree_built [clock_tree_present]
set_layer_parasitics
set_layers
if {$estimate eq "placement"} {
  source [file join [file dirname $::env(SETUP)] clock.tcl]
  set_wire_rc -clock -layer $cts_wire_layer
  estimate_parasitics -placement
} elseif {$estimate eq "global_route"} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} { set routed 1; break }
  }
  if {!$routed} { utl::error FLW 92 "$::env(DB) holds no global routes" }
  estimate_parasitics -global_routing
} else {
  foreach corner [dict keys $corners] { read_spef -corner $corner $::env(SPEF) }
}

# the SDC after the parasitics, as every stage now reads it
read_constraints

# endpoints: hold at FF and setup at SS
set handle [open $::env(OUT).endpoints.tsv w]
foreach {corner side} {fast min slow max} {
  foreach path_end [find_timing_paths -corner $corner -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    puts $handle [join [list $corner $side [format %.3f [expr {[$path_end slack] * 1e12}]] \
      [get_full_name [$path_end pin]] [get_full_name [get_property $path_end startpoint]]] \t]
  }
}
close $handle

# register clock arrivals, midway between early and late
set handle [open $::env(OUT).clocks.tsv w]
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} continue
  dict for {clock arrivals} [::clock_arrival::at_vertex $vertex $edge] {
    dict for {corner arrival} $arrivals {
      puts $handle [join [list [get_full_name $pin] $clock $corner [format %.3f [expr {$arrival * 1e12}]]] \t]
    }
  }
}
close $handle
puts PASS
