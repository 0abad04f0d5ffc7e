# Counter-bank partition of the 900 MHz grade: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling: twice the estimate of 21,000 cells
cells = 42000

# Core clock in the functional mode, 900 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# Every clock in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Share of the 3% IR-drop limit; the top has the other 2.5%
[limits]
ir_drop_pct = 0.5

# Partition metal: M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power for IR analysis (estimate)
[power]
macro_mw = { fakeregfile_128x64 = 2.0 }

# Outline of the 850 MHz partition: die 113.184 x 75.6 um, so that the
# grade drops into the same four sites
[[goal]]
figure = "die_area_um2"
min = 8556.0
max = 8557.5
