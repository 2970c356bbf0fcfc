# Evanso-HAU 5x5 derivative: the block at WINDOW = 5, with six table banks
# and the record macro, at 1.0 GHz. The clocks, ports, layers, drop bar,
# memory power estimates, throughput and latency are those of the
# specification, as for the released block.
kind = "block"
kit = "asap7"
cells = 375000                  # ceiling: twice the 187,273 cells that trial synthesis gave at WINDOW = 5

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 9.0  # estimated power of each table bank
macro_mw.fakeram7_2048x39 = 4.0 # estimated power of the record macro

# Clocks: functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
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

# Ports: functional mode
[[timing.port]]
name = ["hist_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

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

# Throughput and latency, printed by the sustained workload run
[[goal]]
figure = "bench_pixel_cycles"
max = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 24

# Outline frozen after the derivative's first full pass: 54% starting
# utilization of its netlist's cells and macros at the floorplan
# (39,291.3 um2), in a core of 790 rows (213.30 um) at an aspect of 1.6,
# with 2.16 um core margins: die 345.438 x 217.620 um, 75,174.2 um2
[[goal]]
figure = "die_area_um2"
max = 75175
