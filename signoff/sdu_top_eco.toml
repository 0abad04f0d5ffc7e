include = ["signoff/sdu_top_eco.limits.toml", "flow/sdu_top/power_sources.toml"]

# The top after the over-count ECO (make eco-top), with the ECO partition's
# views and GDS. The design description names the patched sources and cases,
# which make eco-cases writes under build/eco and build/eco_verify. The top's
# own RTL is unchanged, so the synthesized netlist is the frozen top's, which
# make eco-top copies into the variant.
design = "designs/sdu_top_eco.json"

[vars]
frozen = "build/flow_top/results/asap7/sdu_top/eco"
overcount = "build/flow_top/results/asap7/sdu_top/overcount"
views = "build/sdu_bank/views_eco"
bank = "build/flow/results/asap7/sdu_bank/eco"

[files]
synth = "$overcount/1_2_yosys.v"
odb = "$overcount/6_final.odb"
gds = "$overcount/6_final.gds"

# Signed-off top, repaired only where the new views ask for it
# The start is the frozen top's DEF. Where the new views call for no repair,
# the variant's database is the frozen one byte for byte, and signoff does not
# compare a database with itself.
[frozen]
start = "$frozen/6_final.def"
keep = ["pins", "outline", "placement", "logic"]
reason = "the partition changes only metal inside its outline, so the top takes at most hold and setup buffers and resized cells on the paths that the new views move"

# ECO partition, four copies
[[macro]]
name = "sdu_bank"
lef = "$views/sdu_bank.lef"
gds = "$bank/6_final.gds"
lib = { slow = "$views/sdu_bank_slow.lib", typical = "$views/sdu_bank_typical.lib", fast = "$views/sdu_bank_fast.lib" }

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

# No cell added, removed or moved, and no net routed again
# The new views move the partition's arcs by at most 1.2 ps at SS (clock to
# output) and 0.2 ps (hold), and on the frozen top no endpoint that they
# reach lies within that distance of the timing ECO's margins, so the plan
# is the frozen top unchanged with the new views and GDS. The one endpoint
# under a margin, an APB register at 3.9 ps of setup, is inside the top and
# is left as signed off.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
