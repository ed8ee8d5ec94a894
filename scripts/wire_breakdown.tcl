# Routed wire by region, net class, driving unit and layer (openroad; DB=routed database)

proc give_up {message} {
  puts $message
  puts FAIL
  exit 1
}

proc plain {name} { string map {\\ {}} $name }

proc um {value} { expr {double($value) / $::dbu} }

if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
  give_up "no readable database: DB is [expr {[info exists ::env(DB)] ? "'$::env(DB)'" : {not set}}]"
}
set db_file [file normalize $::env(DB)]
if {[catch { read_db $db_file } message]} { give_up "cannot read $db_file: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "no block in $db_file" }
set dbu [$block getDefUnits]
puts "note: $db_file"

# regions
# Channel edges are the SRAM boxes without halos, so each halo counts with its channel. The
# north channel starts at the top of the tallest SRAM and runs the full width of the die.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [list [[$inst getBBox] xMin] $inst] }
}
if {[llength $macros] != 4} { give_up "expected four SRAMs, found [llength $macros]" }
set die [$block getDieArea]
set edges [list [$die xMin]]
set macro_top 0
set region_names {west}
foreach channel {lanes_a centre lanes_b east} entry [lsort -integer -index 0 $macros] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  lappend edges [$box xMin] [$box xMax]
  lappend region_names "over [lindex [split [plain [$inst getName]] .] 0]" $channel
  set macro_top [expr {max($macro_top, [$box yMax])}]
}
lappend edges [$die xMax]
lappend region_names north
set north [expr {[llength $region_names] - 1}]
foreach region $region_names { set wire_in($region) 0 ; set horizontal_in($region) 0 }
for {set column 0} {$column < $north} {incr column} {
  puts [format "region %-14s x %7.2f to %7.2f um" [lindex $region_names $column] \
    [um [lindex $edges $column]] [um [lindex $edges $column+1]]]
}
puts [format "region %-14s y above %.2f um" north [um $macro_top]]

proc column_of {x} {
  set column 0
  while {$column < $::north - 1 && $x >= [lindex $::edges $column+1]} { incr column }
  return $column
}

# Adds one run of wire from low to high along one axis, split at every region edge it crosses.
proc add_run {net layer horizontal fixed low high} {
  if {$horizontal} {
    if {$fixed >= $::macro_top} {
      add_length $net $layer $::north 1 [expr {$high - $low}]
      return
    }
    while {$low < $high} {
      set column [column_of $low]
      set stop [expr {$column == $::north - 1 ? $high : min($high, [lindex $::edges $column+1])}]
      add_length $net $layer $column 1 [expr {$stop - $low}]
      set low $stop
    }
    return
  }
  set column [column_of $fixed]
  if {$low < $::macro_top} {
    add_length $net $layer $column 0 [expr {min($high, $::macro_top) - $low}]
  }
  if {$high > $::macro_top} {
    add_length $net $layer $::north 0 [expr {$high - max($low, $::macro_top)}]
  }
}

proc add_length {net layer region horizontal length} {
  set name [lindex $::region_names $region]
  incr ::wire_in($name) $length
  if {$horizontal} { incr ::horizontal_in($name) $length }
  dict incr ::net_region($net) $name $length
  dict incr ::layer_wire $layer $length
}

# cells by kind
proc is_buffer {master} { regexp {^(BUFx|HB[0-9]x|INVx|INVxp|CKINVDCx)} $master }
proc is_hold {inst} { expr {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]} }
proc is_repair {inst} { regexp {^(rebuffer|place|wire|load_slew|split|max_cap|max_length)[0-9]+$} [$inst getName] }

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { lappend nets $net }
}

# clock trees
set class [dict create]
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $class $net]} continue
    dict set class $net clock
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![is_buffer $master] && ![string match ICG* $master]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
}

# scan chains
# A chain net is the net at a scan input, or one on the run of buffers and inverters behind
# it, back to the previous flop or the scan_in port.
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  set net [$si getNet]
  while {$net ne "NULL" && ![dict exists $class $net]} {
    dict set class $net scan
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    if {![dict exists $class [$bterm getNet]]} { dict set class [$bterm getNet] scan }
  }
}

# SRAM pins
foreach net $nets {
  if {[dict exists $class $net]} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { dict set class $net sram ; break }
  }
}

# ports and their buffer trees
# A port net keeps its class through the port buffers and any tree of plain buffers behind
# them (scan enable, resets). Inverters end the trace, because the logic is full of them, and
# so do hold buffers, which have their own class.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $class $net]} continue
    dict set class $net port
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUFx* [[$inst getMaster] getName]]} continue
      if {[$iterm isOutputSignal] && [$bterm getIoType] ne "OUTPUT"} continue
      if {[$iterm isInputSignal] && [$bterm getIoType] eq "OUTPUT"} continue
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
          lappend queue [$other getNet]
        }
      }
    }
  }
}

# units of cells
# The netlist is flat, and only registers and named wires keep their hierarchy. Every other
# cell takes the unit of the nearest named cell through the logic, which is how we find the
# lane nets. Nets of more than 32 pins are not followed, so a control signal can't carry one
# unit across the block. Spare cells keep their own unit but give it to no neighbour, because
# an ECO connects some of them into the logic.
proc unit_of_name {name} {
  set name [plain $name]
  if {[regexp {^g_lane\[[0-9]+\]\.(u_[a-z_]+)\.} $name -> unit]} { return $unit }
  if {[regexp {^(u_[a-z_]+)[0-9]*\.} $name -> unit]} { return $unit }
  if {[string match spare_* $name]} { return spare }
  return ""
}

set unit [dict create]
set queue {}
foreach inst [$block getInsts] {
  set name [unit_of_name [$inst getName]]
  if {[[$inst getMaster] isBlock]} { set name sram }
  if {$name eq ""} continue
  dict set unit $inst $name
  if {$name ne "spare"} { lappend queue $inst }
}
foreach net $nets {
  set name [unit_of_name [$net getName]]
  set driver [driver_of $net]
  if {$name eq "" || $driver eq "NULL" || [dict exists $unit [$driver getInst]]} continue
  dict set unit [$driver getInst] $name
  lappend queue [$driver getInst]
}
set head 0
while {$head < [llength $queue]} {
  set inst [lindex $queue $head]
  incr head
  set name [dict get $unit $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $class $net] && [dict get $class $net] eq "clock"} continue
    if {[$net getITermCount] > 32} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[dict exists $unit $neighbour]} continue
      dict set unit $neighbour $name
      lappend queue $neighbour
    }
  }
}

# the remaining classes
set lane_units {u_lane_a u_lane_b}
foreach net $nets {
  if {[dict exists $class $net]} continue
  set kinds {}
  set inside 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_hold $inst]} { lappend kinds hold }
    if {[is_repair $inst]} { lappend kinds repair }
    if {![dict exists $unit $inst] || [dict get $unit $inst] ni $lane_units} { set inside 0 }
  }
  if {"hold" in $kinds} {
    dict set class $net hold
  } elseif {"repair" in $kinds} {
    dict set class $net repair
  } elseif {$inside && [$net getITermCount] > 0} {
    dict set class $net lanes
  } else {
    dict set class $net other
  }
}

# wire decode
# A run is drawn between two points of one path on one layer. Patches (RECT) and vias add no
# length, which matches the detailed router's own total per layer.
set layer_wire [dict create]
set total 0
set unrouted 0
set decoder [odb::dbWireDecoder]
foreach net $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} { incr unrouted }
    continue
  }
  set net_region($net) {}
  set net_length($net) 0
  $decoder begin $wire
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    # path, junction, short or virtual wire; point; via
    switch -- $op \
      0 - 1 - 2 - 3 {
        set layer [[$decoder getLayer] getName]
        set last {}
      } 4 - 5 {
        lassign [$decoder getPoint] x y
        if {$last ne {}} {
          lassign $last last_x last_y
          if {$x != $last_x && $y != $last_y} { give_up "diagonal run on [plain [$net getName]] at $x $y" }
          set length [expr {abs($x - $last_x) + abs($y - $last_y)}]
          incr total $length
          incr net_length($net) $length
          if {$y == $last_y} {
            add_run $net $layer 1 $y [expr {min($x, $last_x)}] [expr {max($x, $last_x)}]
          } elseif {$x == $last_x} {
            add_run $net $layer 0 $x [expr {min($y, $last_y)}] [expr {max($y, $last_y)}]
          }
        }
        set last [list $x $y]
      } 6 - 7 {
        set layer [[$decoder getLayer] getName]
      }
  }
}
if {$total == 0} { give_up "no routed wire in $db_file ($unrouted nets of two or more pins without a wire)" }
if {$unrouted} { puts "note: $unrouted nets of two or more pins have no wire" }

# per net figures
proc tally {table key args} {
  upvar $table sums
  if {![dict exists $sums $key]} { dict set sums $key {nets 0 wire 0 hpwl 0} }
  dict set sums $key nets [expr {[dict get $sums $key nets] + 1}]
  foreach {field value} $args {
    dict set sums $key $field [expr {[dict get $sums $key $field] + $value}]
  }
}

set class_names {clock scan sram port hold repair lanes other}
set by_class [dict create]
set by_home [dict create]
set by_unit [dict create]
set class_region [dict create]
set unit_region [dict create]
foreach name $class_names { dict set by_class $name {nets 0 wire 0 hpwl 0} }
foreach region $region_names { dict set by_home $region {nets 0 wire 0 hpwl 0} }
foreach net $nets {
  if {![info exists net_region($net)]} continue
  set box [$net getTermBBox]
  set hpwl [expr {[$net getTermCount] > 1 ? [$box dx] + [$box dy] : 0}]
  set name [dict get $class $net]
  set wire $net_length($net)
  set home ""
  set most -1
  dict for {region length} $net_region($net) {
    dict incr class_region "$name,$region" $length
    if {$length > $most} { set home $region ; set most $length }
  }
  tally by_class $name wire $wire hpwl $hpwl
  if {$home ne ""} { tally by_home $home wire $wire hpwl $hpwl }

  set owner ports
  set driver [driver_of $net]
  if {$name eq "clock"} {
    set owner "clock tree"
  } elseif {$driver ne "NULL"} {
    set inst [$driver getInst]
    set owner [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "unassigned"}]
  }
  tally by_unit $owner wire $wire hpwl $hpwl
  dict for {region length} $net_region($net) { dict incr unit_region "$owner,$region" $length }
}

# tables
proc figures {table key} {
  upvar #0 $table sums
  lmap field {nets wire hpwl} { dict get $sums $key $field }
}

proc share {value} { expr {100.0 * $value / $::total} }
proc mean {sum count} { expr {$count ? double($sum) / $count / $::dbu : 0.0} }

puts "\nwire by region"
puts [format "%-14s %8s %10s %6s %10s %10s %8s %6s %9s %9s %6s" region width_um wire_um share% \
  horizontal vertical um/um2 nets hpwl_um routed_um ratio]
set region_sum 0
foreach region $region_names {
  set index [lsearch $region_names $region]
  if {$index == $north} {
    set width [um [expr {[$die xMax] - [$die xMin]}]]
    set height [um [expr {[$die yMax] - $macro_top}]]
  } else {
    set width [um [expr {[lindex $edges $index+1] - [lindex $edges $index]}]]
    set height [um [expr {$macro_top - [$die yMin]}]]
  }
  incr region_sum $wire_in($region)
  lassign [figures by_home $region] count wire hpwl
  puts [format "%-14s %8.2f %10.0f %6.1f %10.0f %10.0f %8.2f %6d %9.2f %9.2f %6.2f" $region $width \
    [um $wire_in($region)] [share $wire_in($region)] [um $horizontal_in($region)] \
    [um [expr {$wire_in($region) - $horizontal_in($region)}]] [expr {[um $wire_in($region)] / ($width * $height)}] \
    $count [mean $hpwl $count] [mean $wire $count] [expr {$hpwl ? double($wire) / $hpwl : 0.0}]]
}
set horizontal_sum [tcl::mathop::+ {*}[lmap region $region_names { set horizontal_in($region) }]]
puts [format "all regions: horizontal %.0f um, vertical %.0f um" [um $horizontal_sum] [um [expr {$region_sum - $horizontal_sum}]]]
puts "(nets, hpwl_um and routed_um count each net once, in the region holding most of its wire)"

puts "\nwire by net class"
puts [format "%-8s %6s %10s %6s %9s %9s %6s" class nets wire_um share% hpwl_um routed_um ratio]
set class_sum 0
set hpwl_sum 0
foreach name $class_names {
  lassign [figures by_class $name] count wire hpwl
  incr class_sum $wire
  incr hpwl_sum $hpwl
  puts [format "%-8s %6d %10.0f %6.1f %9.2f %9.2f %6.2f" $name $count [um $wire] [share $wire] \
    [mean $hpwl $count] [mean $wire $count] [expr {$hpwl ? double($wire) / $hpwl : 0.0}]]
}
puts [format "half-perimeter of every routed net %.0f um, routed over half-perimeter %.3f" [um $hpwl_sum] \
  [expr {double($class_sum) / $hpwl_sum}]]

proc matrix {title rows table} {
  upvar #0 $table cells
  puts "\n$title"
  puts [format "%-16s%s" "" [join [lmap region $::region_names { format %9s [string map {"over u_coef_" ""} $region] }] ""]]
  foreach row $rows {
    set line [format %-16s $row]
    foreach region $::region_names {
      set key "$row,$region"
      append line [format %9.0f [um [expr {[dict exists $cells $key] ? [dict get $cells $key] : 0}]]]
    }
    puts $line
  }
}

matrix "wire by net class and region (um)" $class_names class_region

puts "\nwire by driving unit"
puts [format "%-16s %6s %10s %6s %9s %9s" unit nets wire_um share% hpwl_um routed_um]
set order [lsort -decreasing -command {apply {{a b} { expr {[dict get $::by_unit $a wire] - [dict get $::by_unit $b wire]} }}} \
  [dict keys $by_unit]]
foreach owner $order {
  lassign [figures by_unit $owner] count wire hpwl
  puts [format "%-16s %6d %10.0f %6.1f %9.2f %9.2f" $owner $count [um $wire] [share $wire] \
    [mean $hpwl $count] [mean $wire $count]]
}
matrix "wire by driving unit and region (um)" $order unit_region

puts "\nwire by layer"
set layer_sum 0
foreach layer [lsort [dict keys $layer_wire]] {
  set wire [dict get $layer_wire $layer]
  incr layer_sum $wire
  puts [format "%-4s %10.0f %6.1f" $layer [um $wire] [share $wire]]
}

# totals
puts [format "\nFIGURE wire_length_um %.3f" [um $total]]
set failed 0
foreach {name sum} [list regions $region_sum classes $class_sum layers $layer_sum] {
  set gap [expr {100.0 * abs($sum - $total) / $total}]
  puts [format "%-8s %.3f um, %.4f%% from the total" $name [um $sum] $gap]
  if {$gap > 0.1} { set failed 1 }
}
if {$failed} { give_up "a breakdown misses the total by more than 0.1%" }
puts PASS
