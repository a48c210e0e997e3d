include = "signoff/coquina_bse.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/coquina_bse/base/1_2_yosys.v"
odb = "build/flow/results/asap7/coquina_bse/base/6_final.odb"
gds = "build/flow/results/asap7/coquina_bse/base/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The extraction rules must match the seven-metal technology in the database.
[[corner]]
name = "SS"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# Functional ports keep their budgets in shift, so that the shift SDC can time them.
[[timing.port]]
name = "upd*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ts_*"
modes = ["shift"]
input_ns = [0.0, 0.39]

[[timing.port]]
name = "snap_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "reg_req"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_write"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_addr*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_wdata*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_ack"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_rdata*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# Scan ports keep their budgets in func, where only their hold is timed.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "main reset pin, asynchronous, into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register reset pin, asynchronous, into its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_q", "u_reg_port.ack_level_q"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.q"]
reason = "main domain reset, copied into the register domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write_q", "u_reg_port.request_addr_q", "u_reg_port.request_wdata_q", "u_reg_port.response_q"]
reason = "request fields held while the request level is high, and the response held while the acknowledge level is high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"
