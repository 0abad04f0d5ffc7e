# Top level of the 900 MHz grade: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling: twice the estimate of 12,000 cells
cells = 24000

# Longest bound on the crossings between clk and pclk and on the reset inputs
[timing]
max_delay_ns = 1.111

# Core clock in the functional mode, 900 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# APB clock in the functional mode
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Every clock in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Ingress ports, west edge
[[timing.port]]
name = ["ing*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Cluster ports, east edge
[[timing.port]]
name = ["dsp*"]
modes = ["func"]
input_ns = [0.0, 0.645]
output_ns = [0.0, 0.645]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# APB, south edge
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clocks, resets and test ports in the functional mode
[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn", "scan*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Share of the 3% IR-drop limit; each partition has the other 0.5%
[limits]
ir_drop_pct = 2.5

# Top metal: signals on M1 to M7, M8 and M9 for power alone
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis (estimates)
[power]
macro_mw = { fakeregfile_64x64 = 1.5, fakeram_256x128 = 4.0 }

# Sustained updates: accepted per partition per 1,000 cycles
[[goal]]
figure = "bench_update_rate_milli"
min = 1000

# Sustained dispatch: descriptors per 1,000 cycles
[[goal]]
figure = "bench_dispatch_rate_milli"
min = 1000

# Notification to cluster port, non-resident counter, empty queues
[[goal]]
figure = "bench_fire_latency_cycles"
max = 19

# Outline of the 850 MHz top: die 352.08 x 191.16 um, about 2:1, so that
# the grade drops into the same site
[[goal]]
figure = "die_area_um2"
min = 67303.0
max = 67304.5
