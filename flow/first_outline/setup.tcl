# sse_core settings shared by every level, with the first outline's floorplan, read by yosys and
# openroad through a level's own setup.tcl, which sources this file and then calls level_setup.

set design sse_core
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
# The thread count is pinned, since placement and routing repeat exactly only at a fixed count.
set threads 8
# A trial beside a main run may ask for fewer; results then differ from the pinned count.
if {[info exists ::env(FLOW_THREADS)]} { set threads $::env(FLOW_THREADS) }

# libraries
# LVT comes first, so synthesis maps to LVT and the clock tree uses LVT buffers. SLVT and
# RVT are there for repair.
set vt_list {L SL R}
set corners {slow SS fast FF}
set macro_masters {fakeram7_2048x39}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [lmap macro $macro_masters { string cat $platform_dir/lef/$macro.lef }]
set site asap7sc7p5t

proc corner_libs {corner {vts {}}} {
  if {$vts eq {}} { set vts $::vt_list }
  set libs {}
  foreach vt $vts {
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} stamp {211120 220122 211120 211120} {
      lappend libs $::lib_dir/asap7sc7p5t_${group}${vt}VT_${corner}_nldm_${stamp}.lib.gz
    }
    lappend libs $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $libs
}

# The kit gives the SRAM a typical view only. scripts/sram_views.py derives estimates of the
# slow and fast corners from it, by the factor between the kit's own standard cells at those
# corners, into the build folder (SRAM_VIEWS, else sram_views beside the build folder's stages).
proc macro_libs_at {corner} {
  set libs {}
  foreach macro $::macro_masters {
    switch -- $corner {
      SS { set lib $::sram_view_dir/${macro}_slow.lib }
      FF { set lib $::sram_view_dir/${macro}_fast.lib }
      TT { set lib $::lib_dir/$macro.lib }
      default { error "macro_libs_at: no view for corner $corner" }
    }
    if {![file exists $lib]} { error "macro_libs_at: $lib is missing (make sram-views)" }
    lappend libs $lib
  }
  return $libs
}

# A level's setup names its design file, build folder, clock period and constraints. Each level
# keeps its constraints in a folder of its own name, its design file in designs/LEVEL.json and
# its build in build/LEVEL, unless DESIGN_JSON and BUILD say otherwise. Synthesis reads the slow
# views of the SRAM.
proc level_setup {level period_ps} {
  set ::design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "designs/$level.json"}]
  set ::build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$level"}]
  set ::sram_view_dir [expr {[info exists ::env(SRAM_VIEWS)] ? $::env(SRAM_VIEWS) : "$::build_dir/sram_views"}]
  set ::macro_libs [lmap macro $::macro_masters { string cat $::sram_view_dir/${macro}_slow.lib }]
  set ::clock_period_ps $period_ps
  set ::sdc_modes [list func constraints/$level/sse_core_func.sdc shift constraints/$level/sse_core_shift.sdc]
}

# DFFHQx4 has no scan twin, and SDF and ICG cells enter only by scan insertion or the RTL.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# synthesis
set abc_driver BUFx4_ASAP7_75t_L
set abc_load_ff 3.9
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}


# scan
set scan_enable_port scan_en
set shift_period_ps 10000
set scan_in_ports scan_in
set scan_out_ports scan_out
# Chain 4, whose ports sit beside the APB pins, carries the pclk flops. The constraints time
# its ports on pclk.
set scan_chain_clocks {clk {0 1 2 3 5 6 7} pclk {4}}
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set sync_first_stage *sync*stage1*

# floorplan
# The outline follows the placed cell area. The first global placement of the RTL held
# 6,450 um2 of cells and taps with scan. Macros are 4 x 20.33 x 166.6 = 13,548 um2, so 53%
# needs a core of (6,450 + 13,548) / 0.53 = 37,730 um2. The height is the macro plus the north
# channel (166.6 + 30 um, rounded up to rows), and the width is what the area leaves, 191.7 um.
set cell_area_um2 6450
set target_utilization 0.53
set north_channel_um 30
set core_margin_um 1.35
set macro_halo_um 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance_um 25

# routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set power_layers {M8 M9}
set supply_pin_layer M9

# placement
set place_density 0.62
# Port registers that are moved next to their pins after global placement. The step interface
# keeps 222 ps of the period inside the block, and global placement left some beat registers
# 87 um and the strobe and gate registers up to 63 um from their pins (runs record "1.25 GHz
# grade"). Next to their pins the inputs also have the setup slack that hold buffers need.
set pinned_ports {step_state_data* step_state_last step_state_valid step_strobe step_gate*}
# Repair margins cover the gap between the flow's parasitics and the extracted ones of sign-off.
set setup_margin_ps 10

# Hold is repaired once, after global routing, whose estimate lies nearest sign-off. On the
# routed block of release 1.0 the global-route estimate of hold at FF read from 4.9 ps low to
# 7.4 ps high on 98% of the shift paths, and up to 23 ps high on the source stream inputs. The
# tree stage's placement estimate spread from 11 ps low to 27 ps high, so hold buffers placed
# there guarded misses that sign-off does not see. The margin is the 6 ps that the block keeps
# for the chip's flat timing and 6 ps of the estimate's error. The ECO stage, on extracted
# wires, mends what the rest of that error leaves.
set hold_margin_ps 12
# The source stream's inputs, wired from the east edge, read hold up to 27 ps high after global
# routing in release 1.0 and 23 ps in the first run of this margin, which left src_data[63]
# 3 ps short at FF. They are repaired to a margin of their own, 6 ps and that error.
set hold_margin_stream_ps 33
# Hold repair (flow/lib/route.tcl): the step interface's inputs are repaired first and alone,
# with BUFx2, since their window between setup at SS and hold at FF is about 12 ps. Clocks,
# resets (hold is false from them) and the scan enable (a multicycle path of its own) are never
# excepted. The kit's delay cells then repair the rest.
set hold_fine_ports {step_strobe step_gate[*]}
set hold_untouched_inputs {clk pclk rst_n presetn scan_en}
set hold_delay_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}
# Slew and capacitance repair after the tree and after global routing keeps this share of the
# Liberty limits free: the second routed block had 162 pins over the slew limit behind a buffer
# that placement had sized for shorter wires.
set slew_margin_pct 20
