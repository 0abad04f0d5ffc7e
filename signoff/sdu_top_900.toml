include = ["signoff/sdu_top_900.limits.toml", "flow/sdu_top/power_sources.toml"]

# The 900 MHz grade of the top: the late change's function implemented again
# at 1.111 ns around four copies of the grade's partition, after its timing
# ECO (make top900-eco). The ECO reads the extraction of the base variant
# (-D variant=base --only parasitics). The design description names the
# grade's patched sources and cases, which make grade-src and grade-cases
# write under build/grade_900.
design = "designs/sdu_top_900.json"

[vars]
variant = "eco"
top = "build/flow_top/results/asap7/sdu_top/eco"

[files]
synth = "build/flow_top_900/results/asap7/sdu_top/base/1_2_yosys.v"
odb = "build/flow_top_900/results/asap7/sdu_top/$variant/6_final.odb"
gds = "build/flow_top_900/results/asap7/sdu_top/$variant/6_final.gds"

# Drop-in for the 850 MHz top: the same die and pins
[frozen]
start = "$top/6_final.def"
keep = ["pins", "outline"]
reason = "the grade takes the 850 MHz top's site in the node, so its die and every pin stay where the 850 MHz top has them; its cells and wires are its own"

# Hardened partition of the grade, four copies
[[macro]]
name = "sdu_bank"
lef = "build/sdu_bank_900/views/sdu_bank.lef"
gds = "build/flow_900/results/asap7/sdu_bank/base/6_final.gds"
lib = { slow = "build/sdu_bank_900/views/sdu_bank_slow.lib", typical = "build/sdu_bank_900/views/sdu_bank_typical.lib", fast = "build/sdu_bank_900/views/sdu_bank_fast.lib" }

# SRAMs, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sdu_top_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdu_top_900.sdc"]

# Scan chains of the top are stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into five top chains by the flow"

# Inputs that the design reads nowhere
[[allow]]
what = "unread_input"
names = ["ing0_data[11]", "ing1_data[11]", "ing2_data[11]", "ing3_data[11]", "paddr[0]", "paddr[1]"]
reason = "bit 11 of a notification is reserved and dropped at the ingress; registers are 32-bit words, so the two low bits of the byte address are not decoded"

# APB crossing between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_core.core_ready", "u_apb.u_core.response_toggle", "u_apb.u_port.request_toggle"]
reason = "request and response toggles and the core's ready status, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_port.request_write", "u_apb.u_port.request_wdata", "u_apb.u_port.request_address"]
reason = "request fields are held from the request toggle until its acknowledge returns, and the core loads them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_core.response_error", "u_apb.u_core.response_rdata"]
reason = "response fields are held from the response toggle until the next request, and the port loads them on the synchronized toggle"

# Resets, each into a synchronizer in both clocks
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.stage1", "u_reset.u_pclk_core_sync.stage1"]
reason = "core reset pin, asynchronous to both clocks"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_bus_sync.stage1", "u_reset.u_pclk_bus_sync.stage1"]
reason = "APB reset pin, asynchronous to both clocks"

# Scan inputs to the partitions' chains
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
reason = "scan data moves only in shift, where it is timed against both clocks; in the functional mode scan_en is low and the chains hold nothing that is read"
