# Register tree against the mean clock arrival, sourced once the clock tree is built and timed
#
# The tree builder hangs the ungated registers on a tree of their own behind a chain of delay
# buffers from the clock port, and balances it against the clock gates and their subtrees. In
# release 1.0 that put the 1,039 ungated registers, the port registers among them, 13.7 ps
# after the mean arrival at FF and 19.2 ps at SS once routed (6.6 and 4.1 ps more than the tree
# stage's estimate), so every input port needed hold buffers at FF. Buffers leave the chain
# until the estimate puts those registers within half a buffer of the mean at SS.
set block [ord::get_db_block]

proc single_load {net} {
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] != 1} { return "" }
  return [lindex $loads 0]
}

# the delay chain from the clock port
set chain {}
foreach iterm [[[$block findBTerm $clock_balance_port] getNet] getITerms] {
  if {[string match delaybuf_* [[$iterm getInst] getName]]} { set load $iterm }
}
while {[info exists load] && $load ne "" && [string match delaybuf_* [[$load getInst] getName]]} {
  lappend chain [$load getInst]
  set load [single_load [[[$load getInst] findITerm Y] getNet]]
}
if {![llength $chain]} { utl::error FLW 50 "no delay chain hangs on $clock_balance_port" }

# registers below the chain
set below {}
set nets [list [[[lindex $chain end] findITerm Y] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      # the tree builder's dummy loads drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend nets $output }
    } else {
      dict set below [string map {\\ {}} [$inst getName]] 1
    }
  }
}

proc chain_offset {below corner} {
  set all {}
  set ours {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $::clock_balance_port] {
    set arrival [dict get $corners $corner]
    lappend all $arrival
    if {[dict exists $below [string map {\\ {}} [get_full_name [$pin instance]]]]} { lappend ours $arrival }
  }
  if {![llength $ours]} { utl::error FLW 52 "no timed register below the delay chain" }
  expr {([tcl::mathop::+ {*}$ours] / [llength $ours] - [tcl::mathop::+ {*}$all] / [llength $all]) * 1e12}
}

# late arrivals, which are the slow corner's
proc pin_arrival {name} { get_property [get_pins $name] arrival_max_rise }

set chain_delay [expr {([pin_arrival [[lindex $chain end] getName]/Y] - [pin_arrival [[lindex $chain 0] getName]/A]) \
  / [llength $chain]}]
set offset [chain_offset $below slow]
set remove [expr {min([llength $chain], max(0, round($offset / $chain_delay)))}]
utl::info FLW 51 [format "register tree: %d registers %.1f ps after the mean at SS (%.1f at FF), %d delay buffers of %.1f ps, %d to remove" \
  [dict size $below] $offset [chain_offset $below fast] [llength $chain] $chain_delay $remove]

# bypass the last buffers of the chain
foreach inst [lrange [lreverse $chain] 0 $remove-1] {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
