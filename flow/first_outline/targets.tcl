# Targets of the project's own checks on the first outline (sse_core and sse_core_1g25), read by
# scripts/ through a level's targets.tcl and never by the flow

# MAC stage balance: spread of the four stages' worst slacks, as a share of the clk period
set stage_balance_share 0.10

# utilization: cells, taps and macros over the core, in percent
set utilization_placed_pct 53.0
set utilization_routed_pct 54.0
set utilization_tolerance_pct 3.0

# outline in um, sized for 53% from the first placed cell area
set outline_die_um {194.4 199.53}
set outline_core_width_um 191.7

# spare cells
set spare_plan_file [file join [file dirname [info script]] spares.tcl]
set spare_group_count 49
set spare_area_pct {1.0 2.0}

# scan, threshold mix, fanout and hold repair
set scan_chain_count 8
set slvt_share_max_pct 32.0
set register_fanout_max 24
set hold_buffers_max 800
