# Evanso-HAU 1.2 GHz speed grade: the released block's limits with the core
# clock at 833 ps, for a sensor die that reads out at 1.2 GHz. The die, the
# cell ceiling, the signal and supply layers, the drop bar, the ring, scan
# shift, throughput and latency in cycles are those of the 1.0 GHz block.
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 10.8 # 9 mW at 1.0 GHz, scaled with the clock
macro_mw.fakeram7_2048x39 = 4.8 # 4 mW at 1.0 GHz, scaled with the clock

# Clocks: functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Clocks: scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Ports: functional mode. The sensor interface keeps the 1.0 GHz block's
# shares of the period: 40% outside for the histogram, 45% for the result.
[[timing.port]]
name = ["hist_*"]
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_pct = [0, 45]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Ports: scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput and latency in core cycles, printed by the sustained workload run
[[goal]]
figure = "bench_pixel_cycles"
max = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 24

# The grade drops into the 1.0 GHz block's place in the receiver: the same
# die area bound
[[goal]]
figure = "die_area_um2"
max = 37150
