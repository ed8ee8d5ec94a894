# Sign-off configuration of the solver core, 1.25 GHz grade (release 2.0)
include = "signoff/sse_core_1g25.limits.toml"
design = "designs/sse_core_1g25.json"

[files]
synth = "build/sse_core_1g25/1_synth.v"
odb = "build/sse_core_1g25/10_final.odb"
gds = "build/sse_core_1g25/10_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sse_core_1g25/sse_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sse_core_1g25/sse_core_shift.sdc"]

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

# plain overwrite, X after a cycle with ce_in low; the kit's model ORs writes into the old word.
# The kit has a typical view only: the slow and fast views are estimates that
# scripts/sram_views.py derives from it by the kit's own standard-cell factors (make sram-views).
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]
lib = { slow = "build/sse_core_1g25/sram_views/fakeram7_2048x39_slow.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib", fast = "build/sse_core_1g25/sram_views/fakeram7_2048x39_fast.lib" }

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis"

# Project goals of the 1.25 GHz grade: cell area with spares at most 5% over release 1.3's
# 6,678.2 um2, and power on the sustained workload at 800 ps at most release 1.3's 45.21 mW
# scaled to 1.25 GHz, plus 5%.
[[goal]]
figure = "cell_area_um2"
max = 7010

[[goal]]
figure = "power_mw"
max = 52.7

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The interface ignores the byte offset of paddr and bits 62 to 50 of a source beat.
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "src_data[50]", "src_data[51]", "src_data[52]", "src_data[53]", "src_data[54]", "src_data[55]", "src_data[56]", "src_data[57]", "src_data[58]", "src_data[59]", "src_data[60]", "src_data[61]", "src_data[62]"]
reason = "the interface leaves these bits unused: APB addresses are word-aligned, and a source beat carries data only in bits 49 to 0 and 63"

# clock-domain crossings of the APB handshake
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters its own domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_regs.acknowledge", "u_regs.core_up"]
reason = "four-phase request and acknowledge, and the flag that tells the APB slave that clk logic is out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write", "u_apb_bridge.request_data", "u_apb_bridge.request_address"]
reason = "held stable by the APB slave while its request is up; clk logic takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_error", "u_regs.response_data"]
reason = "held stable by clk logic while its acknowledge is up; the APB slave takes them only after the synchronized acknowledge"
