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

# Registers below a clock net, through buffers and inverters. The tree builder's dummy loads
# drive nothing.
proc registers_below {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        dict set registers [string map {\\ {}} [$inst getName]] 1
      }
    }
  }
  return $registers
}

# Mean arrival of the given registers after that of every clock pin, in ps, or empty when none
# of them is timed
proc mean_offset {latencies registers corner} {
  set all {}
  set ours {}
  dict for {pin corners} [dict get $latencies $::clock_balance_port] {
    set arrival [dict get $corners $corner]
    lappend all $arrival
    if {[dict exists $registers [string map {\\ {}} [get_full_name [$pin instance]]]]} { lappend ours $arrival }
  }
  if {![llength $ours]} { return "" }
  expr {([tcl::mathop::+ {*}$ours] / [llength $ours] - [tcl::mathop::+ {*}$all] / [llength $all]) * 1e12}
}

proc bypass_buffer {inst} {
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

# late arrivals, which are the slow corner's
proc pin_arrival {name} { get_property [get_pins $name] arrival_max_rise }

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
set chain_master [[[lindex $chain 0] getMaster] getName]

set below [registers_below [[[lindex $chain end] findITerm Y] getNet]]
set chain_delay [expr {([pin_arrival [[lindex $chain end] getName]/Y] - [pin_arrival [[lindex $chain 0] getName]/A]) \
  / [llength $chain]}]
set latencies [::clock_arrival::latencies]
set offset [mean_offset $latencies $below slow]
if {$offset eq ""} { utl::error FLW 52 "no timed register below the delay chain" }
set remove [expr {min([llength $chain], max(0, round($offset / $chain_delay)))}]
utl::info FLW 51 [format "register tree: %d registers %.1f ps after the mean at SS (%.1f at FF), %d delay buffers of %.1f ps, %d to remove" \
  [dict size $below] $offset [mean_offset $latencies $below fast] [llength $chain] $chain_delay $remove]

# bypass the last buffers of the chain
foreach inst [lrange [lreverse $chain] 0 $remove-1] {
  bypass_buffer $inst
}

# Clock gates' delay chains
#
# The tree builder puts delay buffers ahead of the clock gates to balance their subtrees against
# the rest, but coarsely: in release 2.0 the gates' subtree means spread from 299 to 366 ps at
# SS, the beat, x and xg gates 15 to 25 ps late. A level that sets clock_balance_gates trims
# each gate's own chain the same way, from one timing of the tree, so that no subtree lies more
# than half a buffer after the mean.
if {[info exists clock_balance_gates] && $clock_balance_gates} {
  set latencies [::clock_arrival::latencies]
  set trims {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gate_chain {}
    set net [[$inst findITerm CLK] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
      # the tree builder's dummy loads, buffers that drive nothing, don't count
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set output [$load findITerm Y]
        if {[regexp {^(BUF|INV)} [[$load getMaster] getName]] && $output ne "NULL" && [$output getNet] eq "NULL"} continue
        incr loads
      }
      if {$loads != 1} break
      set gate_chain [linsert $gate_chain 0 $driver]
      set net [[$driver findITerm A] getNet]
    }
    if {![llength $gate_chain]} continue

    set gated [registers_below [[$inst findITerm GCLK] getNet]]
    if {![dict size $gated]} continue

    set offset [mean_offset $latencies $gated slow]
    if {$offset eq ""} continue
    set buffer_delay [expr {([pin_arrival [[lindex $gate_chain end] getName]/Y] - [pin_arrival [[lindex $gate_chain 0] getName]/A]) \
      / [llength $gate_chain]}]
    set remove [expr {min([llength $gate_chain], max(0, round($offset / $buffer_delay)))}]
    utl::info FLW 53 [format "clock gate %s: %d registers %.1f ps after the mean at SS, %d delay buffers of %.1f ps, %d to remove" \
      [$inst getName] [dict size $gated] $offset [llength $gate_chain] $buffer_delay $remove]
    if {$remove} { lappend trims [lrange [lreverse $gate_chain] 0 $remove-1] }
  }

  foreach trim $trims {
    foreach buffer $trim {
      bypass_buffer $buffer
    }
  }
}

# Clock gates' subtrees to the mean
#
# Most gates hang straight on the tree's leaf nets, several to a net or a shared chain, so the
# trim above finds no chain of their own, and their place in the tree sets their arrival (276
# to 326 ps at SS in release 3.0). A level that sets clock_balance_gates_to_mean puts delay
# buffers of the chain's master ahead of every gate whose subtree is early by more than half a
# buffer. The buffers raise the mean that they are measured against, so the counts are settled
# against the mean that they will give. Note that the ungated registers, the port registers
# among them, are left early by as much. Late subtrees are only reported.
if {[info exists clock_balance_gates_to_mean] && $clock_balance_gates_to_mean} {
  estimate_parasitics -placement
  set latencies [::clock_arrival::latencies]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [registers_below [[$inst findITerm GCLK] getNet]]
    set offset [mean_offset $latencies $gated slow]
    if {$offset eq ""} continue
    dict set gates $inst [list [dict size $gated] $offset 0]
  }

  set pins [dict size [dict get $latencies $clock_balance_port]]
  set shift 0.0
  while {1} {
    set added 0.0
    dict for {inst entry} $gates {
      lassign $entry registers offset
      set count [expr {max(0, round(($shift - $offset) / $chain_delay))}]
      dict set gates $inst [list $registers $offset $count]
      set added [expr {$added + $count * $chain_delay * $registers}]
    }
    if {$added / $pins == $shift} break
    set shift [expr {$added / $pins}]
  }

  set buffers {}
  dict for {inst entry} $gates {
    lassign [[$inst findITerm CLK] getAvgXY] ok x y
    for {set i 0} {$i < [lindex $entry 2]} {incr i} {
      set number [expr {[llength $buffers] + 1}]
      insert_buffer -buffer_cell $chain_master -net [get_nets [[[$inst findITerm CLK] getNet] getName]] \
        -load_pins [get_pins [$inst getName]/CLK] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name delaybuf_gate_$number -net_name delaynet_gate_$number
      foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { lappend buffers [$iterm getInst] }
      }
    }
  }

  # re-time
  estimate_parasitics -placement
  set latencies [::clock_arrival::latencies]
  dict for {inst entry} $gates {
    lassign $entry registers before count
    set after [mean_offset $latencies [registers_below [[$inst findITerm GCLK] getNet]] slow]
    utl::info FLW 54 [format "clock gate %s: %d registers %.1f ps after the mean at SS, %d delay buffers added, then %.1f ps" \
      [$inst getName] $registers $before $count $after]
  }
  set delay 0.0
  foreach buffer $buffers {
    set delay [expr {$delay + [pin_arrival [$buffer getName]/Y] - [pin_arrival [$buffer getName]/A]}]
  }
  utl::info FLW 55 [format "clock gates: %d delay buffers of %s, %.1f ps each at SS, expected to raise the mean by %.1f ps, register tree then %.1f ps after it" \
    [llength $buffers] $chain_master [expr {[llength $buffers] ? $delay / [llength $buffers] : 0}] $shift \
    [mean_offset $latencies $below slow]]
}
