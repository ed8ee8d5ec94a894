# sse_core clock tree settings

# The platform estimates clock wires at 51 ohm/um, but the trunk runs on M5, which has 19.
set cts_wire_layer M5
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_cluster_size 24
set cts_cluster_diameter 30
# A register on a trunk net farther than this from the net's driver gets its own leaf buffer.
set cts_far_sink_um 40
set cts_leaf_buffer BUFx8_ASAP7_75t_L
# The ungated registers' tree is balanced to the mean arrival of this clock's registers.
set clock_balance_port clk

# The clock gates' delay chains are trimmed to the mean as well (flow/lib/clock_balance.tcl).
set clock_balance_gates 1
