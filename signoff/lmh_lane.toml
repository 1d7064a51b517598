include = "signoff/lmh_lane.limits.toml"
design = "designs/lmh_lane.json"

[files]
synth = "build/lane/synth/lmh_lane.v"
def = "build/lane/final/lmh_lane.def"
gds = "build/lane/final/lmh_lane.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lmh_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmh_lane_shift.sdc"]

# Lane port budgets: each port is registered next to its pin, so 250 ps stay inside and 500 ps of the
# period are left outside for the neighbour's register, the channel and the spine
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
