# nylon_dwc: the top level, with four copies of dwc_part

kind = "block"
kit = "asap7"

# about 12,000 cells of its own planned; synthesis settings alone move the count by half
cells = 24000

[timing]
# crossings between clk_core and clk_ahb, and the reset inputs
max_delay_ns = 0.84175

[limits]
# 3% per rail at 1.25 times peak-workload power is 2.4% at that power,
# shared equally with the partition, whose drop adds to this one
ir_drop_pct = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.84175
uncertainty_ns = [0.008, 0.025]

# AHB fabric clock, asynchronous to clk_core
[[timing.clock]]
name = ["clk_ahb"]
modes = ["func"]
period_ns = 3.367
uncertainty_ns = [0.008, 0.025]

# scan shift on both clocks
[[timing.clock]]
name = ["clk_core", "clk_ahb"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

# activation and result streams; the NPU activation fabric abuts
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.38]
load_ff = 4.0

# AHB-Lite; the bridge sits across the NPU
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
load_ff = 20.0

# every port during scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# clock sources
[[timing.port]]
name = ["clk_core", "clk_ahb"]
driver = "BUFx8_ASAP7_75t_L"

# drivers and loads of every other port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# throughput, from the testbench
[[goal]]
figure = "bench_sparse_pixels_per_cycle"
min = 0.98

[[goal]]
figure = "bench_dense_cycles_per_pixel"
max = 3.06

# outline at RTL freeze: the 2x2 array of partitions with 7.83 um channels,
# the west column and the south strip, 353.54 by 333.72 um
[[goal]]
figure = "die_area_um2"
max = 118000
