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

# Raw reset pins, each into its own domain's reset synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "asynchronous reset pin, synchronized in the core domain and used synchronously"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.stage1"]
reason = "asynchronous reset pin, synchronized in the fabric domain and used synchronously"

[[crossing]]
scheme = "reset"
from = ["u_power_seq.in_reset"]
reason = "the core domain's reset state, synchronized into the fabric domain so that core-side accesses end with ERROR during a core reset"

# Request and acknowledge of the command and status handshakes, and the sequencer's levels read by the registers
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_crossing.acknowledge", "u_cmd_crossing.request", "u_status_crossing.acknowledge",
        "u_status_crossing.request", "u_power_seq.request", "u_power_seq.times_lost"]
reason = "handshake request and acknowledge levels, the regulator request copy and the power-times flag, each through two flip-flops"

# Handshake data words, held stable from request to acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_cmd_crossing.bundle"]
to = ["u_cmd_crossing.command_data"]
reason = "the command word is held from request to acknowledge and taken once the synchronized request rises (four-phase handshake)"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.bundle_levels", "u_status_crossing.bundle_events"]
to = ["u_status_crossing.levels", "u_status_crossing.events"]
reason = "the status words are held from request to acknowledge and taken once the synchronized request rises (four-phase handshake)"

# The final stage's ECO (the RTL's changes since the base, clock edits and timing repair) on the routed database;
# its repair moves a few hold buffers aside, so placement is not held
[frozen]
start = "build/top/orfs/results/asap7/lmh_top/base/5_route.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final stage's ECO changes the routed top, and its ports, pin shapes, pin order and outline must stay those of the routed database"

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

# Power-good reaches the lane-output clamps, and the registers behind them, only through the scan-mode
# leg of the clamp select
[[crossing]]
scheme = "other"
from = ["pwr_lane_good"]
to = ["u_result_unit.input_data", "u_result_unit.input_first", "u_result_unit.input_valid",
      "u_weight_spine.final_stage", "u_weight_spine.nonfinite_stage"]
reason = "in functional mode scan_mode is 0 and the clamps follow the clamp register, whose power-good input is the sequencer's synchronized copy one register later; the raw pin drives the clamps only in scan mode"

# Asynchronous inputs that the specification names
[[crossing]]
scheme = "synchroniser"
from = ["pwr_lane_good"]
reason = "the regulator's power-good is an outside pin, synchronized once, in the core domain; the sequencer and every lane's clamp read that copy"

# AHB-Lite inputs that the register block ignores
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]"]
reason = "registers are 32-bit words at word offsets, and every transfer size reads or writes the whole word"

[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]"]
reason = "burst type and protection are ignored; every transfer is taken as a single word"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is captured when htrans[1] is high (NONSEQ or SEQ); IDLE and BUSY both get a zero-wait OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
         "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
         "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable field above bit 15"

# Result beat bits that the interface defines as zero
[[allow]]
what = "constant_output"
names = ["res_tdata[56]", "res_tdata[57]", "res_tdata[58]", "res_tdata[59]", "res_tdata[60]", "res_tdata[61]",
         "res_tdata[62]", "res_tdata[63]"]
reason = "bits 63:56 of every result beat are 0"
