include = "signoff/rdr_1250.limits.toml"
name = "rdr_1250-sat"
design = "designs/rdr_1250_sat.json"
patience = 3

[files]
synth = "build/flow_1250/sat/synth.v"
def = "build/flow_1250/sat/final.def"
gds = "build/flow_1250/sat/final.gds"

[frozen]
start = "build/flow_1250/vt/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_core.u_zoom.sat_chirp$_DFF_P_",
  "u_core.u_zoom.sat_range$_DFF_P_",
  "u_core.u_clean.sat_coef$_DFF_P_",
  "u_core.u_clean.sat_win$_DFF_P_",
  "u_core.u_clean.sat_cell$_DFF_P_",
  "u_regs.sat\\[0\\]$_DFF_P_",
  "u_regs.sat\\[1\\]$_DFF_P_",
  "u_regs.sat\\[2\\]$_DFF_P_",
]
reason = "the saturation-status ECO adds its cells in free sites and removes none; the eight excepted names are the new flip-flops (the flags and SAT), which are added sinks of clock leaves that stand"

# the ECO's own targets, derived in the ECO's document (Saturation-status ECO, The counts)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 130

[[goal]]
figure = "nets_rerouted"
max = 330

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
committed = "views/rdr_1250_sat_slow.lib"
built = "build/handoff_1250_sat/rdr_slow.lib"

[[rebuilt]]
committed = "views/rdr_1250_sat_fast.lib"
built = "build/handoff_1250_sat/rdr_fast.lib"
