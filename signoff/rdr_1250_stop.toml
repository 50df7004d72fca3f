include = "signoff/rdr_1250.limits.toml"
name = "rdr_1250-stop"
design = "designs/rdr_1250_stop.json"
patience = 3

# the line's build folder; a development run names its copies with -D line=FOLDER
[vars]
line = "build/flow_1250"

[files]
synth = "$line/stop/synth.v"
def = "$line/stop/final.def"
gds = "$line/stop/final.gds"

[frozen]
start = "$line/sat/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the metal-only ECO takes spare cells where they stand and changes only wires and vias; the spare flip-flop that becomes SAT_STOP keeps its clock leaf and chain"

# the ECO's own targets, derived in the ECO's document (Metal-only ECO, The counts)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

[[mode]]
name = "func"
sdc = ["constraints/rdr.sdc"]
vars = { RDR_GRADE = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/rdr.sdc"]
vars = { RDR_GRADE = "1250" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset enters its own reset synchronizer, which asserts and releases on its clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so the tester drives the resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.cross_req", "u_cfg_port.cross_ack"]
reason = "four-phase handshake of the register port, each level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.acc_write", "u_cfg_port.acc_addr", "u_cfg_port.acc_wdata", "u_cfg_port.read_hold"]
reason = "command and read data are held stable while the synchronized request or acknowledge that qualifies them is raised"

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[rebuilt]]
committed = "views/rdr_1250_stop_slow.lib"
built = "build/handoff_1250_stop/rdr_slow.lib"

[[rebuilt]]
committed = "views/rdr_1250_stop_fast.lib"
built = "build/handoff_1250_stop/rdr_fast.lib"
