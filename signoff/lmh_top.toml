include = ["signoff/lmh_top.limits.toml", "signoff/lmh_top_bumps.toml"]
design = "designs/lmh_top.json"

[files]
synth = "build/top/synth/lmh_top.v"
def = "build/top/final/lmh_top.def"
gds = "build/top/final/lmh_top.gds"

# The hardened lane, from its own run
[[macro]]
name = "lmh_lane"
lef = "build/lane/views/lmh_lane.lef"
gds = "build/lane/final/lmh_lane.gds"
lib = { slow = "build/lane/views/lmh_lane_SS.lib", typical = "build/lane/views/lmh_lane_TT.lib", fast = "build/lane/views/lmh_lane_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lmh_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmh_top_shift.sdc"]

[[mode]]
name = "lanes_off"
sdc = ["constraints/lmh_top_lanes_off.sdc"]

# Scan flops are swapped in after the floorplan and the chains stitched after a first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL declares the scan ports with the outputs tied low"

# Power over the compute phase of the sustained workload, with each lane at its own run's power
[power]
workload = "test=workload"
from_ns = "compute_start_ns"
to_ns = "compute_end_ns"

# Asynchronous inputs that the specification names
[[crossing]]
scheme = "synchroniser"
from = ["pwr_lane_good"]
reason = "the regulator's power-good is an outside pin, synchronized in the core and fabric domains"
