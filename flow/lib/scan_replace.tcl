# Stage 3: every flop becomes its scan twin, select on the scan enable, scan input left for stitching
source [file dirname [info script]]/common.tcl

read_libraries none
read_db $stage_dir/2_floorplan.odb
set block [ord::get_db_block]

set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} { utl::error FLW 30 "no port $scan_enable_port" }
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

set replaced 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(\w+)_(ASAP7_75t_\w+)$} [$master getName] -> base suffix]} continue
  if {![dict exists $scan_flop_map $base]} {
    if {[regexp {^(DFF|DHL|DLL)} $base]} {
      lappend left [$inst getName]
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster [dict get $scan_flop_map $base]_$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr replaced
}

# A flop without a scan twin would break full scan.
if {[llength $left]} {
  utl::error FLW 31 "[llength $left] flops have no scan twin, for example [lrange $left 0 4]"
}
utl::info FLW 32 "$replaced flops replaced by scan flops"

global_connect
write_stage 3_scan
