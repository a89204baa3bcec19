# Nemunas-WB slice partition: limits from the specification
kind = "block"
kit = "asap7"

# Ceiling: twice the specification's estimate of 22,000 cells
cells = 44000

# 3% per rail at 1.25 times the heaviest workload is 2.4% at that workload,
# shared as 0.6% in the slice and 1.8% in the top
[limits]
ir_drop_pct = 0.6

# Slices route to M6; M7 belongs to the top, M8 and M9 to the top's power
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Each 64x64 macro counts as 1.2 mW at 1 GHz (an estimate)
[power]
macro_mw = { fakeregfile_64x64 = 1.2 }

# Core clock: 1.0 GHz, scan shift at 100 MHz on the same pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "clk"
modes = ["func", "mbist", "capture"]
period_ns = 1.0

# Uncertainty: 8 ps hold, 30 ps setup
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 2:1 at 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7345.0
