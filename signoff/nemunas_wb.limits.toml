# Nemunas-WB top level: limits from the specification
kind = "block"
kit = "asap7"

# Ceiling: twice the specification's estimate of 18,000 cells
cells = 36000

# 3% per rail at 1.25 times the heaviest workload is 2.4% at that workload,
# shared as 0.6% in the slice and 1.8% in the top
[limits]
ir_drop_pct = 1.8

# The top routes to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock: 1.0 GHz, scan shift at 100 MHz on the same pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "clk"
modes = ["func", "mbist", "capture", "tap"]
period_ns = 1.0

# TCK: 50 MHz, asynchronous to clk
[[timing.clock]]
name = "tck"
modes = ["func", "mbist", "shift", "capture", "tap"]
period_ns = 20.0

# Uncertainty: 8 ps hold, 30 ps setup
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# Scan shift: the tester takes 30% of the period at every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Return streams: 450 ps input delay; ready takes the same budget
[[timing.port]]
name = ["ret_*"]
modes = ["func", "mbist", "capture", "tap"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# ALU results: 500 ps input delay
[[timing.port]]
name = ["alu_*"]
modes = ["func", "mbist", "capture", "tap"]
input_ns = [0.0, 0.50]

# Bank writes: 400 ps output delay, the bank abuts
[[timing.port]]
name = ["bank_*"]
modes = ["func", "mbist", "capture", "tap"]
output_ns = [0.0, 0.40]

# Releases and ALU hold: 550 ps output delay, the schedulers sit across the SM
[[timing.port]]
name = ["rel_*", "hold_*"]
modes = ["func", "mbist", "capture", "tap"]
output_ns = [0.0, 0.55]

# TAP: a quarter of the TCK period each way
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "mbist", "capture", "tap"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan data outside shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist", "capture", "tap"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Every port: a mid-size driver and an abutting load
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained throughput: destinations spread evenly, ALU results on half of each bank's cycles
[[goal]]
figure = "bench_fragments_per_cycle"
min = 2.4

# Outline at RTL freeze: eight slices, spine, head, east column and strips
[[goal]]
figure = "die_area_um2"
max = 109010.0
