# dwc_part: the hardened partition, placed four times in nylon_dwc

kind = "block"
kit = "asap7"

# about 25,000 cells planned; synthesis settings alone move the count by half
cells = 50000

[limits]
# 3% per rail at 1.25 times peak-workload power is 2.4% at that power,
# shared equally with the top, whose drop adds to this one
ir_drop_pct = 1.2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.84175
uncertainty_ns = [0.008, 0.025]

# scan shift
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

# outline at RTL freeze: cells, taps and five banks at 56% utilization
# give a 147.69 um square core, and a 149.85 um square die
[[goal]]
figure = "die_area_um2"
max = 22460
