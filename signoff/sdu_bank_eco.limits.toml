# Counter-bank partition after the late change: the same limits as the frozen partition

kind = "block"
kit = "asap7"

# Ceiling: twice the estimate of 21,000 cells
cells = 42000

# Core clock in the functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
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

# Outline at RTL freeze: die 113.184 x 75.6 um, core at 52% starting
# utilization; the same in every instance and after the late change
[[goal]]
figure = "die_area_um2"
min = 8556.0
max = 8557.5
