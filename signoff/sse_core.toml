# Sign-off configuration of the solver core
include = "signoff/sse_core.limits.toml"
design = "design.json"

[files]
synth = "build/sse_core/1_synth.v"
odb = "build/sse_core/10_final.odb"
gds = "build/sse_core/10_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sse_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sse_core_shift.sdc"]

# The scan ports carry no budget in functional mode in the limits. Chains 0 to 3 and 5 to 7
# shift on clk and are given the source stream's budget there, chain 4 shifts on pclk and
# keeps the APB budget, so every scan port stays timed in both modes.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# plain overwrite, X after a cycle with ce_in low; the kit's model ORs writes into the old word
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis"

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
