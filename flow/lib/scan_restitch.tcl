# Scan chains reordered by clock leaf, sourced once the clock tree is built
#
# Each chain keeps its flops and its ports, so the chains stay balanced. Within a chain the
# flops of one leaf net follow each other, leaves in the order of the placement walk. In release
# 1.0 the walk by location alone put 3,673 of 7,115 neighbours on different leaves, and those
# shift paths took nearly every hold buffer: the neighbours on one leaf differed by 0.2 ps of
# routed clock in the median, and 31 of 3,442 had less than 12 ps of hold without buffers.
set block [ord::get_db_block]

# Repair may have put a buffer between a flop and the next scan input, so the walk follows
# buffers. The restitch then joins each scan input to the flop's own output net.
proc scan_load {net {depth 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {$depth < 4 && [string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[scan_load [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $loads
}

proc chain_tail {net port {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach bterm [[$output getNet] getBTerms] {
      if {[$bterm getName] eq $port} { return $iterm }
    }
    if {$depth < 4 && [string match BUF* [[$inst getMaster] getName]]} {
      set found [chain_tail [$output getNet] $port [expr {$depth + 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

set report [open $stage_dir/reports/scan_chains_cts.txt w]
set chain 0
while {[set in_port [$block findBTerm $scan_in_ports\[$chain\]]] ne "NULL"} {
  set out_name $scan_out_ports\[$chain\]

  # walk the chain as stitched: port buffer, flops QN to SI, port buffer
  set buffer [[lindex [[$in_port getNet] getITerms] 0] getInst]
  set head [[$buffer findITerm Y] getNet]
  set net $head
  set flops {}
  while {[llength [set loads [scan_load $net]]] == 1} {
    set flop [lindex $loads 0]
    if {$flop in $flops} { utl::error FLW 70 "scan chain $chain loops at [$flop getName]" }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $loads] > 1} { utl::error FLW 71 "scan chain $chain forks after [llength $flops] flops" }
  set tail [chain_tail $net $out_name]
  if {$tail eq ""} { utl::error FLW 72 "scan chain $chain does not reach $out_name after [llength $flops] flops" }

  # group by leaf net, falling-edge flops first, no synchronizer first stage at the end
  set leaves {}
  set items {}
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf ni $leaves} { lappend leaves $leaf }
    lappend items [list $flop [string match SDFL* [[$flop getMaster] getName]] [lsearch -exact $leaves $leaf]]
  }
  set order [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $items]]
  set order [lmap item $order { lindex $item 0 }]
  for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
    if {![string match $sync_first_stage [[lindex $order $last] getName]]} break
  }
  set order [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]]

  # restitch
  set crossings 0
  foreach flop $flops { [$flop findITerm SI] disconnect }
  $tail disconnect
  set net $head
  set previous ""
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} { incr crossings }
    set previous $leaf
  }
  $tail connect $net

  puts $report "chain $chain length [llength $order] leaves [llength $leaves]"
  foreach flop $order { puts $report "  [$flop getName]" }
  utl::info FLW 73 "scan chain $chain: [llength $order] flops on [llength $leaves] leaves, $crossings changes of leaf"
  incr chain
}
close $report
set expected [llength [concat {*}[dict values $scan_chain_clocks]]]
if {$chain != $expected} { utl::error FLW 74 "restitched $chain scan chains of $expected" }
