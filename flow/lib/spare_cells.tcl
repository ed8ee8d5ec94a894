# Spare cell groups, sourced by the placement stage before legalization
source [file dirname $::env(SETUP)]/spares.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm $spare_clock] getNet]
set blockers [spare_blockers $block]

# Each group sits in one row at its planned place, FIRM, so that no legalization moves it.
# Gates and tie cells are dont_touch. Flops stay free, because the tree builder and the
# register tree's balance reconnect their clock pins (ODB-0370 on a dont_touch flop).
set placed 0
set untouched {}
foreach group [spare_plan $block] {
  lassign $group name kind x y
  set cells [spare_cells $name $kind]
  set width 0
  foreach cell $cells {
    set master [$db findMaster [lindex $cell 1]]
    if {$master eq "NULL"} { utl::error FLW 110 "spare cell [lindex $cell 1] is not in the libraries" }
    incr width [$master getWidth]
  }
  lassign [spare_origin $block $blockers $x $y $width] left bottom orient

  set tie_low [odb::dbNet_create $block ${name}_low]
  set tie_high [odb::dbNet_create $block ${name}_high]
  foreach cell $cells {
    lassign $cell cell_name master_name
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $cell_name]
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    incr left [$master getWidth]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        if {$master_name eq "${spare_tie_low}_ASAP7_75t_$spare_flavour"} { $iterm connect $tie_low }
        if {$master_name eq "${spare_tie_high}_ASAP7_75t_$spare_flavour"} { $iterm connect $tie_high }
      } elseif {$pin eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_low
      }
    }
    if {![$master isSequential]} { lappend untouched $inst }
    incr placed
  }
  lappend untouched $tie_low $tie_high
}

# Supplies are connected first, since global_connect skips dont_touch cells.
global_connect
foreach object $untouched { $object setDoNotTouch 1 }
utl::info FLW 111 "spare cells: $placed in [llength [spare_plan $block]] groups, placed and fixed"
