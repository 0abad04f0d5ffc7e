include = ["signoff/sdu_top.limits.toml", "flow/sdu_top/power_sources.toml"]
design = "design.json"

# The routed top after its timing ECO (make top-eco). The ECO reads the
# extraction of the base variant (-D variant=base --only parasitics).
[vars]
variant = "eco"

[files]
synth = "build/flow_top/results/asap7/sdu_top/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/sdu_top/$variant/6_final.odb"
gds = "build/flow_top/results/asap7/sdu_top/$variant/6_final.gds"

# Hardened partition, four copies
[[macro]]
name = "sdu_bank"
lef = "build/sdu_bank/views/sdu_bank.lef"
gds = "build/flow/results/asap7/sdu_bank/base/6_final.gds"
lib = { slow = "build/sdu_bank/views/sdu_bank_slow.lib", typical = "build/sdu_bank/views/sdu_bank_typical.lib", fast = "build/sdu_bank/views/sdu_bank_fast.lib" }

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
sdc = ["constraints/sdu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdu_top.sdc"]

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
