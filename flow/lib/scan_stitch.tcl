# Scan stitching by location, sourced after global placement. Each clock has chains of its
# own, so no chain needs a lockup latch.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return {}
}

# The source port of the clock at a flop, through clock gates, buffers and inverters
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind object
    if {$kind eq "port"} { return $object }
    if {$kind ne "pin"} break
    set driver [$object getInst]
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  utl::error FLW 40 "no clock port found for [$inst getName]"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root $inst] $inst
  }
}
dict for {clock flops} $domains {
  if {![dict exists $scan_chain_clocks $clock]} { utl::error FLW 42 "no scan chain is given to clock $clock" }
}
set chains_of [dict filter $scan_chain_clocks script {clock chains} { dict exists $domains $clock }]

# Within a clock, chains take strips of the core from west to east in the order of their ports.
# A strip is walked down its western half and up its eastern half, so the chain starts and
# ends near the north edge. Falling-edge flops go first, so no falling-edge flop follows a
# rising-edge one. A chain never ends on a synchronizer's first stage.
set order {}
dict for {clock chains} $chains_of {
  set chains [lsort -command {apply {{a b} {
    expr {[port_x $::scan_in_ports\[$a\]] < [port_x $::scan_in_ports\[$b\]] ? -1 : 1}
  }}} $chains]
  set flops [lsort -integer -index 1 [lmap inst [dict get $domains $clock] { list $inst [lindex [center $inst] 0] }]]
  set per_chain [expr {double([llength $flops]) / [llength $chains]}]
  set index 0
  foreach chain $chains {
    set strip [lrange $flops [expr {round($index * $per_chain)}] [expr {round(($index + 1) * $per_chain) - 1}]]
    set middle [lindex $strip [expr {[llength $strip] / 2}] 1]
    set down {}
    set up {}
    foreach item $strip {
      lassign $item inst x
      set y [lindex [center $inst] 1]
      set falling [string match SDFL* [[$inst getMaster] getName]]
      if {$x < $middle} { lappend down [list $inst $falling $y] } else { lappend up [list $inst $falling $y] }
    }
    set walk [concat [lsort -real -decreasing -index 2 $down] [lsort -real -index 2 $up]]
    set walk [lmap item [lsort -integer -decreasing -index 1 $walk] { lindex $item 0 }]
    for {set last [expr {[llength $walk] - 1}]} {$last > 0} {incr last -1} {
      if {![string match $sync_first_stage [[lindex $walk $last] getName]]} break
    }
    set walk [concat [lrange $walk 0 $last-1] [lrange $walk $last+1 end] [list [lindex $walk $last]]]
    dict set order $chain [list $clock $walk]
    incr index
  }
}

# stitch
set report [open $stage_dir/reports/scan_chains.txt w]
dict for {chain entry} [lsort -stride 2 -integer $order] {
  lassign $entry clock walk
  set in_port [$block findBTerm $scan_in_ports\[$chain\]]
  set out_port [$block findBTerm $scan_out_ports\[$chain\]]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $scan_in_ports\[$chain\]]
    $in_port connect $net
  }
  foreach inst $walk {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
  }

  # The RTL ties the scan output low, and the tie cell goes with its net.
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    if {[llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
    }
  }
  $out_port connect $net
  puts $report "chain $chain clock $clock length [llength $walk]"
  foreach inst $walk { puts $report "  [$inst getName]" }
  utl::info FLW 41 "scan chain $chain: $clock, [llength $walk] flops"
}
close $report
