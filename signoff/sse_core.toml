# Sign-off configuration of the solver core
include = "signoff/sse_core.limits.toml"
design = "design.json"

[files]
synth = "build/sse_core/1_synth.v"
odb = "build/sse_core/6_final.odb"
gds = "build/sse_core/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sse_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sse_core_shift.sdc"]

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
