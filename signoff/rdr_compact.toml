include = "signoff/rdr_compact.limits.toml"
name = "rdr_compact"
design = "designs/rdr_sat.json"
patience = 3

[files]
synth = "build/flow_compact/synth.v"
def = "build/flow_compact/final.def"
gds = "build/flow_compact/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdr.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after placement"

[[retimed]]
registers = ["u_core.u_clean.gi_part*", "u_core.u_clean.gq_part*", "u_core.u_clean.cw_i_part*", "u_core.u_clean.cw_q_part*", "u_core.u_cfar.ring_part*"]
reason = "synthesis splits each two-dimensional partial-product array into flip-flops named by three indices, which no RTL name pairs; the equivalence check of the placed netlist against the RTL (make equiv) proves them"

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
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
