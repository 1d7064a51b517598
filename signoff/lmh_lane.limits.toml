# Lane partition: limits taken from the engine specification.
kind = "block"
kit = "asap7"
cells = 50000

# Core clock: 1.2 GHz, signed off at SS 0.63 V 100 C
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Static IR: 3% at 1.25 x peak is 2.4% at peak, of which the lane's own grid takes 0.6%
[limits]
ir_drop_pct = 0.6

# Signals on M1-M6; the lane's grid may end on M7 for the top to drop onto
[routing]
top_layer = "M6"
top_supply_layer = "M7"

# SRAM power for IR, as specified
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_32x46 = 1.0 }

# Lane latency, west in to east out, no contention
[[goal]]
figure = "bench_hs_latency_cycles"
max = 3

[[goal]]
figure = "bench_merge_latency_cycles"
max = 4

# Outline at RTL freeze: 53% utilization in a 2:1 core with its margin, 192.83 x 97.74 um
[[goal]]
figure = "die_area_um2"
max = 18848
