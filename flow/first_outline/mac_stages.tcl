# MAC lane registers by pipeline stage, for the stage balance check and the ECO

# Yosys names a flop after one net on its output, and for some lane registers that is a later
# alias: S1 Booth signs enter the partial-product rows (product_row, level1_row), S2 rows pass
# into level 3 unchanged (level3_row), bit 0 of the S3 sum is merge_sum, and S4 drives the
# lane's outputs (acc_*). The lane's own reset register is no MAC stage.
set mac_stage_names {
  S1 {s1_ product_row level1_row}
  S2 {s2_ level3_row}
  S3 {s3_ merge_sum}
  S4 {s4_ acc_}
}
set mac_not_stage {local_rst_n_q}

# {stage {D pins}} and the lane flops that fit no stage
proc mac_stage_endpoints {} {
  set endpoints {}
  set unknown {}
  foreach pin [get_pins */D] {
    set name [get_full_name $pin]
    if {![regexp {^g_lane\[\d+\]\.u_lane_[a-z]+\.(.+)/D$} $name -> register]} continue
    if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [get_name [[$pin instance] liberty_cell]]]} continue
    set found ""
    foreach prefix $::mac_not_stage {
      if {[string match "${prefix}*" $register]} { set found none }
    }
    if {$found eq "none"} continue
    dict for {stage prefixes} $::mac_stage_names {
      foreach prefix $prefixes {
        if {[string match "${prefix}*" $register]} { set found $stage }
      }
    }
    if {$found eq ""} { lappend unknown $name } else { dict lappend endpoints $found $pin }
  }
  list $endpoints $unknown
}
