# sse_core at 1.125 GHz on the first outline, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

set core_period 889
set shift_period 10000

# clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable is held high, which opens every clock gate and selects the scan inputs.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The coefficient SRAM has a typical view only, which is used at every corner, so its
# delays carry a 10% derate instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port is timed at the shift budget: the core's ports on clk, and APB and scan chain 4,
# which holds the pclk flops, on pclk.
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports {step_strobe step_gate[*] src_valid src_data[*] scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {step_state_valid step_state_last step_state_data[*] src_ready
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] scan_in[4]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[4]}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# resets
# rst_n and presetn are asynchronous and each passes a two-flop synchronizer in its own
# domain before use. Each is launched on its own clock so that its path is timed at all, and
# we bound it to one core period and drop the hold check, which has no meaning for an
# asynchronous input.
set reset_inputs [get_ports {rst_n presetn}]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency $core_period -from $reset_inputs
set_false_path -hold -from $reset_inputs

# clock crossings
# clk and pclk stay asynchronous while shifting, and the crossings keep their functional bound
# of one core period. Hold between the two clocks has no meaning.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
