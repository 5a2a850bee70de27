# Tallapoosa-SD sign-off configuration

include = "signoff/tallapoosa_sd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/synth.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# hand-off views, committed for the top and compared with the ones that make signoff builds
[[rebuilt]]
committed = "views/tallapoosa_sd.lef"
built = "build/handoff/tallapoosa_sd.lef"

[[rebuilt]]
committed = "views/tallapoosa_sd_*.lib"
built = "build/handoff/tallapoosa_sd_*.lib"

# macros and their own models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/tsd_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/tsd_fault_pkg.sv", "tb/models/fakeram7_128x64.sv"]

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "block reset from outside, two-flop synchronizer u_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "BIST start pin from the test controller, two-flop synchronizer u_bist_start_sync"

# reserved bits of the QR beat
[[allow]]
what = "unread_input"
names = ["qr_data[112]", "qr_data[113]", "qr_data[114]", "qr_data[115]", "qr_data[116]", "qr_data[117]",
         "qr_data[118]", "qr_data[119]", "qr_data[120]", "qr_data[121]", "qr_data[122]", "qr_data[123]"]
reason = "qr_data[123:112] is used by no beat type; the interface reserves these bits and the block ignores them"

# scan added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# registers that synthesis or the layout's repair changed
[[retimed]]
registers = ["stage[*].u_stage.decided.cancel.u_interference.*"]
reason = "synthesis joins each lane's negate flags for odd and even terms, which are complements, so base and held_negate match no RTL register one to one; make equivalence proves the synthesized netlist equal to the RTL"

[[retimed]]
registers = ["stage[*].u_stage.lane[*].u_lane.distance_residual*"]
reason = "timing repair in the layout copies distance_residual registers to split their load; the equiv check proves the final netlist equal to the synthesized one"

# budgets of the test and BIST pins, and the functional ports in shift
[[timing.port]]
name = "bist_*"
output_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name = "qr_*"
modes = ["shift"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "pri_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[power]
workload = "test=workload"

# workload power of release 2.0, the project's own goal
[[goal]]
figure = "power_mw"
max = 200
