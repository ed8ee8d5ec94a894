# Spare flops off the clock tree while it is built, and onto its nearest leaf after
#
# As sinks of the tree builder, the 74 spare flops spread the ungated register tree over the
# whole die: it grew from 52 to 71 leaves, became the deepest branch and lost the delay chain
# that the register tree's balance trims. Hung on the finished tree, they load its leaves with
# a pin and a short wire each and leave the tree as built.
source [file dirname $::env(SETUP)]/spares.tcl

proc spare_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} { lappend flops $inst }
  }
  return $flops
}

proc spare_clocks_release {block} {
  foreach inst [spare_flops $block] { [$inst findITerm CLK] disconnect }
}

# Leaf nets of the tree: the tree builder's leaf nets below buffers, inverters and clock gates.
# Trunk and delay-chain nets that also clock a register are left out, since the register
# tree's balance rewires the delay chain.
# Ungated leaves are preferred within spare_clock_reach_um, because an ECO flop most often
# needs the free-running clock; otherwise the nearest leaf serves, and an ECO that needs
# another clock moves the pin to a leaf nearby in metal.
proc spare_clocks_hang {block} {
  set leaves {}
  set nets [list [list [[$block findBTerm $::spare_clock] getNet] 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net gated
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets [list $output $gated] }
      } elseif {[string match ICG* $master]} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} { lappend nets [list $output 1] }
      } elseif {[[$inst getMaster] isSequential]} {
        lappend sinks [$iterm getAvgXY]
      }
    }
    if {[llength $sinks] && [string match clknet_leaf_* [$net getName]]} { lappend leaves [list $net $gated $sinks] }
  }
  if {![llength $leaves]} { utl::error FLW 112 "no leaf net on the $::spare_clock tree" }

  set reach [ord::microns_to_dbu $::spare_clock_reach_um]
  set gated_count 0
  set buffered 0
  foreach inst [spare_flops $block] {
    lassign [[$inst findITerm CLK] getAvgXY] ok x y
    set best {}
    foreach leaf $leaves {
      lassign $leaf net gated sinks
      foreach sink $sinks {
        lassign $sink ok sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        set key [list [expr {$gated || $distance > $reach}] $distance]
        if {$best eq "" || [lindex $key 0] < [lindex $best 0] || ([lindex $key 0] == [lindex $best 0] && $distance < [lindex $best 1])} {
          set best [list {*}$key $net $gated]
        }
      }
    }
    set net [lindex $best 2]
    [$inst findITerm CLK] connect $net
    if {[lindex $best 3]} { incr gated_count }

    # A spare far from every leaf sink gets a leaf buffer of its own beside it, so that the
    # long branch ends in the buffer's input and the flop's clock pin sees a sharp edge. In the
    # first run with spares, a flop on a delay-chain net 24 um from its nearest sink saw
    # 73.7 ps of clock slew at TT (limit 60).
    if {[lindex $best 1] > [ord::microns_to_dbu $::spare_clock_branch_um]} {
      incr buffered
      insert_buffer -buffer_cell $::cts_leaf_buffer -net [get_nets [$net getName]] \
        -load_pins [get_pins "[$inst getName]/CLK"] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_spare_$buffered -net_name clknet_spare_$buffered
    }
  }
  utl::info FLW 113 "spare flops: [llength [spare_flops $block]] hung on the nearest leaf, $gated_count of them gated, $buffered behind a leaf buffer of their own"
}
