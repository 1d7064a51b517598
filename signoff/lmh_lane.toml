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
