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

# Scan flops are swapped in after the floorplan and the chains stitched after a first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL declares the scan ports with the outputs tied low"

# Power over the compute phase of the sustained workload, where every head takes a weight slice each cycle
[power]
workload = "test=workload"
from_ns = "compute_start_ns"
to_ns = "compute_end_ns"

# Inputs that the lane's logic never reads
[[allow]]
what = "unread_input"
names = ["ctl_hidden[0]", "ctl_hidden[1]", "ctl_hidden[2]", "ctl_hidden[12]"]
reason = "the dot array counts H in slices of eight as H / 8 - 1 in nine bits, and H runs from 256 to 4,096"

[[allow]]
what = "unread_input"
names = ["wt_scale_valid"]
reason = "the lane takes the scale with the block's last slice by its own slice count; an assertion checks the strobe against it"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the lane has no clock gate, reset synchronizer or clamp for scan_mode to bypass; the port keeps the lane's scan interface alike at the top"
