# sse_core floorplan: four upright SRAMs on the south edge, logic in the channels between them

# outline
set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set site_object $found }
}
set site_width [ord::dbu_to_microns [$site_object getWidth]]
set row_height [ord::dbu_to_microns [$site_object getHeight]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

set core_height [snap [expr {$macro_height + $north_channel_um}] $row_height]
if {[info exists core_width_um]} {
  set core_width $core_width_um
} else {
  set core_width [snap [expr {($cell_area_um2 + $macro_area) / $target_utilization / $core_height}] $site_width]
}
set core_x [snap $core_margin_um $site_width]
set core_y [snap $core_margin_um $row_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_x}] [expr {$core_height + 2 * $core_y}]] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros
# Regions run from west to east. The channel widths are the plan's proportions, scaled to
# the core width, and each array's pair of macros faces its lanes. A level may set its own.
if {[info exists floorplan_regions]} { set regions $floorplan_regions } else { set regions {
  west      22
  u_coef_a0 MY
  lanes_a   24
  u_coef_a1 R0
  centre    24
  u_coef_b0 MY
  lanes_b   24
  u_coef_b1 R0
  east      14
} }
set channel_sum 0.0
dict for {name width} $regions {
  if {[string is double $width]} { set channel_sum [expr {$channel_sum + $width}] }
}
set scale [expr {($core_width - [llength $macros] * $macro_width) / $channel_sum}]

set x $core_x
dict for {name width} $regions {
  if {[string is double $width]} {
    set x [expr {$x + $width * $scale}]
    continue
  }
  set matches [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] $name.*]
  if {[llength $matches] != 1} { utl::error FLW 20 "expected one macro in $name, found [llength $matches]" }
  set left [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name [lindex $matches 0] -location [list $left $core_y] -orientation $width
  set x [expr {$x + $macro_width}]
}
foreach inst $macros { $inst setPlacementStatus FIRM }

# keep-outs
# tapcell cuts the rows within the halo, and a placement blockage over each macro and its halo
# keeps global placement out of it as well, so the pin edge stays free for routing.
set halo [ord::microns_to_dbu $macro_halo_um]
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# taps
# Macros sit on the south edge of the core, so no short row is left under them.
tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# pins
# Pins are spread evenly over a span of each edge (fractions of its length), in the order given,
# on alternating layers, each on a routing track.
proc place_edge_pins {edge layers span ports} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set length [ord::dbu_to_microns [expr {$edge eq "north" ? [$die dx] : [$die dy]}]]
  lassign $span from to
  set from [expr {$from * $length}]
  set step [expr {($to * $length - $from) / max([llength $ports] - 1, 1)}]
  set index 0
  foreach port $ports {
    set layer [[ord::get_db_tech] findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set width [ord::dbu_to_microns [$layer getWidth]]
    set grid [$block findTrackGrid $layer]
    lassign [expr {$edge eq "north" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count pitch
    set wanted [ord::microns_to_dbu [expr {$from + $index * $step}]]
    set on_track [ord::dbu_to_microns [expr {$origin + round(double($wanted - $origin) / $pitch) * $pitch}]]
    switch $edge {
      west  { set location [list 0.2 $on_track]; set size [list 0.4 $width] }
      east  { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - 0.2}] $on_track]; set size [list 0.4 $width] }
      north { set location [list $on_track [expr {[ord::dbu_to_microns [$die yMax]] - 0.2}]]; set size [list $width 0.4] }
    }
    place_pin -pin_name $port -layer [$layer getName] -location $location -pin_size $size -placed_status
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} { lappend bits $name\[$bit\] }
  return $bits
}

# The step interface spans the west edge, with the clock and reset at its middle.
place_edge_pins west {M4 M6} {0.06 0.94} [concat \
  [bus step_state_data 96] step_state_last step_state_valid clk rst_n step_strobe \
  [lreverse [bus step_gate 16]]]

place_edge_pins east {M4 M6} {0.25 0.75} [concat src_ready src_valid [lreverse [bus src_data 64]]]

# APB sits mid-north over the centre channel. Scan pairs spread to both sides, so that each
# chain starts and ends near its own strip of the core. Pair 4, the pclk chain's, is next to APB.
set scan_pairs {}
foreach chain {0 1 2 3 4 5 6 7} { lappend scan_pairs scan_in\[$chain\] scan_out\[$chain\] }
place_edge_pins north {M5 M7} {0.04 0.30} [lrange $scan_pairs 0 7]
place_edge_pins north {M5 M7} {0.32 0.68} [concat scan_en pclk presetn psel penable pwrite \
  [lreverse [bus paddr 17]] [lreverse [bus pwdata 32]] [lreverse [bus prdata 32]] pready pslverr]
place_edge_pins north {M5 M7} {0.70 0.96} [lrange $scan_pairs 8 end]

# power grid
# M1 and M2 follow the rails, M5 and M6 carry the block's mesh, and M8 and M9 feed it from the
# supply pins on M9. The SRAMs join on M4 through M5 straps of their own.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M8 stays narrower than the 0.64 um that M6 allows, because the stacked vias from M5 leave an
# M6 pad as tall as the M8 strap above it. Twice the straps keep the drop near that of 1.6 um.
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 0.4 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run east-west, so M8 drops onto the M5 straps through stacked vias. pdngen's
# default via arrays break the cut spacing above M6, and wider cut pitches keep them legal.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name sram -macro -cells [$macro_master getName] -halo [lrepeat 4 $macro_halo_um] \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen
