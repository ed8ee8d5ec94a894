# Kamnik-SSE solver core, 1.25 GHz grade: the specification's limits
# The same block, outline, pins and cycle timing as the 1.125 GHz grade, with the core clock at 800 ps.
# Port budgets outside the block are the same absolute times as at 1.125 GHz.
kind = "block"
kit = "asap7"

# planned size is about 49,000 cells; this ceiling is twice that
cells = 98000

[limits]
ir_drop_pct = 2

[timing]
# crossings between clk and pclk, and the asynchronous resets, are bounded to one core period
max_delay_ns = 0.800

# core clock 1.25 GHz and APB clock 100 MHz in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# scan shift runs every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# step interface, west edge: 578 ps of the 800 ps period lie outside the block
[[timing.port]]
name = "step_*"
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# source stream, east edge
[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# APB3, north edge, on pclk
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan shift: every port, at the APB budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 3.0

# every step of the sustained run, strobe to the last state beat
[[goal]]
figure = "bench_step_cycles"
max = 151

# the outline fixed at RTL freeze, 194.4 x 199.53 um, sized for 53% utilization of the core
[[goal]]
figure = "die_area_um2"
min = 38780
max = 38790
