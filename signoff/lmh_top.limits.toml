# Engine top (always-on) with eight lanes: limits taken from the engine specification.
kind = "block"
kit = "asap7"
cells = 32000

# Crossings and asynchronous inputs are bounded by one core-clock period
[timing]
max_delay_ns = 0.833

# Core clock: 1.2 GHz, signed off at SS 0.63 V 100 C
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "lanes_off"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# Fabric clock: 500 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["fabric_clk"]
modes = ["func", "lanes_off"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Weight stream from the channel's read port (controller adjacent)
[[timing.port]]
name = ["w_*"]
modes = ["func", "lanes_off"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Hidden-state stream from the core cluster across the die
[[timing.port]]
name = ["hs_*"]
modes = ["func", "lanes_off"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Result stream
[[timing.port]]
name = ["res_*"]
modes = ["func", "lanes_off"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AHB-Lite on the fabric clock, 900 ps each way
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "lanes_off"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Other functional ports (regulator request, interrupt): half the period outside
[[timing.port]]
name = ["*"]
modes = ["func", "lanes_off"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift: 3 ns of the 10 ns period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Static IR: 3% at 1.25 x peak is 2.4% at peak, of which the top's grid takes 1.8%
[limits]
ir_drop_pct = 1.8

# Signals on M1-M7, power on M8-M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained step: weights accepted as a share of the lanes' width, weight valid every cycle
[[goal]]
figure = "bench_weight_rate_pct"
min = 99
