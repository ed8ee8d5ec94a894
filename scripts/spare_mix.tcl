# Cell functions in the next-state logic of the control registers (openroad)
# env: DB
read_db $::env(DB)
set block [ord::get_db_block]

set groups {
  regs      {u_regs.*}
  sequencer {u_sequencer.*}
  step_if   {u_step_if.*}
  round     {g_lane*u_round_*}
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

# cone of one register's data pins, back to registers and ports
proc cone {inst seen_name} {
  upvar $seen_name seen
  set stack {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend stack [$iterm getNet] }
  }
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[$net getSigType] in {CLOCK POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[info exists seen([$driver getName])] || [is_register $driver]} continue
      set seen([$driver getName]) [[$driver getMaster] getName]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend stack [$input getNet] }
      }
    }
  }
}

# cell function without drive strength and threshold, such as NAND2 or AOI22
proc function {master} {
  regsub {_ASAP7_75t_[LRS]+$} $master {} name
  regsub {(x[0-9p]+|xp[0-9]+)$} $name {} name
  return $name
}

foreach {group pattern} $groups {
  array unset seen
  set registers 0
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![is_register $inst]} continue
    incr registers
    dict incr flops [function [[$inst getMaster] getName]]
    cone $inst seen
  }
  set counts {}
  foreach name [array names seen] { dict incr counts [function $seen($name)] }
  set total [array size seen]
  puts "GROUP $group registers $registers cone_cells $total"
  dict for {name count} $flops { puts [format "  register %-12s %5d" $name $count] }
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts [format "  %-14s %5d %5.1f%%" $name $count [expr {100.0 * $count / $total}]]
  }
}
