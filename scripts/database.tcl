# Database, libraries and functional constraints for the block's own checks (openroad)

# DB names the database; the default is the newest that the flow wrote.
set db_file [expr {[info exists ::env(DB)] ? [file normalize $::env(DB)] : ""}]
cd [file normalize [file join [file dirname [info script]] ..]]
if {$db_file eq ""} {
  set stages [lsort -command {apply {{a b} { expr {[file mtime $b] - [file mtime $a]} }}} \
    [glob -nocomplain build/sse_core/*.odb build/flow/sse_core/*.odb]]
  set db_file [file normalize [lindex $stages 0]]
}

proc give_up {message} {
  puts $message
  puts FAIL
  exit 1
}

proc read_layout {db_file} {
  if {$db_file eq "" || ![file exists $db_file]} { give_up "no database $db_file" }
  read_db $db_file
  return [ord::get_db_block]
}

# Instance names as written in the netlist, without the database's escapes
proc plain {name} { string map {\\ {}} $name }

# Buffers and inverters by kit name, clock and hold cells included
proc cell_role {master} {
  if {[regexp {^(INVx|INVxp|CKINVDCx)} $master]} { return invert }
  if {[regexp {^(BUFx|HB[0-9]x)} $master]} { return buffer }
  return ""
}

proc is_flop {master} {
  regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master
}

# A built tree puts buffers or inverters between the clock port and its sinks.
proc clock_tree_cells {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return 0 }
  set count 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[cell_role [[[$iterm getInst] getMaster] getName]] ne ""} { incr count }
  }
  return $count
}

proc is_routed {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { return 1 }
  }
  return 0
}

proc unplaced_cells {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr count }
  }
  return $count
}

# Reads the flow's libraries for the named corners, the database and the func SDC as
# committed, scan enable held low, then parasitics as far as the layout goes.
proc open_database {db_file corners work {need_tree 0}} {
  if {$db_file eq "" || ![file exists $db_file]} { give_up "no database $db_file" }
  set ::env(SETUP) flow/sse_core/setup.tcl
  set ::env(BUILD) $work
  # the SRAM's corner views lie beside the database's stages
  if {![info exists ::env(SRAM_VIEWS)]} { set ::env(SRAM_VIEWS) [file join [file dirname $db_file] sram_views] }
  uplevel #0 {source flow/lib/common.tcl}
  set_thread_count 2

  read_libraries $corners
  set block [read_layout $db_file]
  set unplaced [unplaced_cells $block]
  if {$unplaced} { give_up "$unplaced instances of $db_file are not placed" }

  set ::clock_tree_built [expr {[clock_tree_cells $block clk] > 0}]
  if {$need_tree} {
    foreach clock {clk pclk} {
      if {[clock_tree_cells $block $clock] == 0} {
        give_up "no clock tree: port $clock drives its sinks without a buffer or inverter"
      }
    }
  }
  read_sdc [dict get $::sdc_modes func]
  set_layer_parasitics

  if {[is_routed $block]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $work/extracted.spef
    read_spef $work/extracted.spef
    set ::parasitics extracted
  } else {
    estimate_parasitics -placement
    set ::parasitics placement
  }
  puts "note: $db_file, parasitics $::parasitics, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
  return $block
}
