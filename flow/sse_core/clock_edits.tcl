# sse_core clock tree edits, sourced once the tree is built and before the chains are restitched

# step input registers one level up the tree
# The strobe and gate registers take their pins with 222 ps of the period inside the block, and
# at FF their hold needs the capture clock no later than the mean arrival plus the short path
# from the pin. On their leaf buffer they arrived up to 10 ps after the mean at FF, and hold
# repair at global routing left -15.6 ps after 544 buffers (runs record "1.25 GHz grade"). One
# level up the tree they are clocked a leaf buffer earlier, which the input setup can afford,
# and the lookup from the gate register gains the same time.
set block [ord::get_db_block]
set raised 0
foreach inst [$block getInsts] {
  if {![regexp {^u_step_if\.(gate|strobe)} [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    utl::error FLW 90 "[$inst getName]: its clock net [$leaf getName] has no buffer driver"
  }
  if {[string match INV* [[$driver getMaster] getName]]} {
    utl::error FLW 91 "[$inst getName]: its leaf driver [$driver getName] inverts"
  }
  set input [lindex [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
  set parent [$input getNet]
  if {[llength [$parent getBTerms]]} { utl::error FLW 92 "[$inst getName]: its leaf hangs on the clock port" }
  $clock_pin disconnect
  $clock_pin connect $parent
  incr raised
}
if {$raised != 17} { utl::error FLW 93 "expected 17 step input registers, raised $raised" }
utl::info FLW 94 "clock tree: $raised step input registers moved one level up the tree"
