name,figure,value
sse_core,bench_step_cycles,141
sse_core,bench_workload_end_ns,194224
sse_core,bench_workload_start_ns,186174
sse_core,cell_area_um2,6678.16
sse_core,core_area_um2,37732.3
sse_core,die_area_um2,38788.6
sse_core,excepted_endpoints,344
sse_core,exceptions,14
sse_core,hold_slack_ns,0.007048
sse_core,max_delays_ns,0.889
sse_core,period_ns,0.889
sse_core,power_mw,45.2122
sse_core,setup_slack_ns,0.024179
sse_core,synth_cells,48274
sse_core,timed_endpoints,29236
sse_core,wire_length_um,302879
sse_core_1g25,bench_step_cycles,141
sse_core_1g25,bench_workload_end_ns,193418
sse_core_1g25,bench_workload_start_ns,186174
sse_core_1g25,cell_area_um2,6753.32
sse_core_1g25,core_area_um2,37732.3
sse_core_1g25,die_area_um2,38788.6
sse_core_1g25,excepted_endpoints,344
sse_core_1g25,exceptions,14
sse_core_1g25,hold_slack_ns,0.007025
sse_core_1g25,max_delays_ns,0.8
sse_core_1g25,period_ns,0.8
sse_core_1g25,power_mw,48.9245
sse_core_1g25,setup_slack_ns,0.019919
sse_core_1g25,synth_cells,48564
sse_core_1g25,timed_endpoints,29254
sse_core_1g25,wire_length_um,302455
sse_core_compact,bench_step_cycles,141
sse_core_compact,bench_workload_end_ns,194224
sse_core_compact,bench_workload_start_ns,186174
sse_core_compact,cell_area_um2,6710.74
sse_core_compact,core_area_um2,30823.6
sse_core_compact,die_area_um2,31785.1
sse_core_compact,excepted_endpoints,344
sse_core_compact,exceptions,14
sse_core_compact,hold_slack_ns,0.007039
sse_core_compact,max_delays_ns,0.889
sse_core_compact,period_ns,0.889
sse_core_compact,power_mw,45.2099
sse_core_compact,setup_slack_ns,0.022314
sse_core_compact,synth_cells,48234
sse_core_compact,timed_endpoints,29254
sse_core_compact,wire_length_um,308372
