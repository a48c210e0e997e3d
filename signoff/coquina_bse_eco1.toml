include = "signoff/coquina_bse_eco1.limits.toml"
name = "coquina_bse_eco1"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco1/flow/results/asap7/coquina_bse/eco1/1_2_yosys.v"
odb = "build/eco1/flow/results/asap7/coquina_bse/eco1/6_final.odb"
gds = "build/eco1/flow/results/asap7/coquina_bse/eco1/6_final.gds"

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on scan hops between clock branches that part above one shared net; each is open while the launching flop's clock is low and lies only on the scan path, which functional mode holds off"

# The interface reserves these bits: they are ignored on input and zero on output
# (interface, sections Update lanes, Snapshot stream and Register map).
[[allow]]
what = "constant_output"
names = [
  "snap_header[12]", "snap_header[13]", "snap_header[14]", "snap_header[15]"
]
reason = "header sideband bits 15:12 are zero by the interface (section Snapshot stream, snap_header table)"

[[allow]]
what = "unread_input"
names = [
  "upd0_data[13]", "upd0_data[14]", "upd0_data[15]", "upd0_data[16]", "upd0_data[17]",
  "upd0_data[18]", "upd0_data[19]", "upd0_data[20]", "upd0_data[21]", "upd0_data[22]",
  "upd0_data[23]", "upd0_data[24]", "upd0_data[25]", "upd0_data[26]", "upd0_data[27]",
  "upd0_data[28]", "upd0_data[29]", "upd0_data[30]", "upd0_data[31]", "upd0_data[96]",
  "upd0_data[97]", "upd0_data[98]", "upd0_data[99]", "upd0_data[100]",
  "upd0_data[101]", "upd0_data[102]", "upd0_data[103]", "upd0_data[104]",
  "upd0_data[105]", "upd0_data[106]", "upd0_data[107]", "upd0_data[108]",
  "upd0_data[109]", "upd0_data[110]", "upd0_data[111]", "upd0_data[112]",
  "upd0_data[113]", "upd0_data[114]", "upd0_data[115]", "upd0_data[116]",
  "upd0_data[117]", "upd0_data[118]", "upd0_data[119]", "upd0_data[120]",
  "upd0_data[121]", "upd0_data[122]", "upd0_data[123]", "upd0_data[124]",
  "upd0_data[125]", "upd0_data[126]", "upd0_data[127]", "upd1_data[13]",
  "upd1_data[14]", "upd1_data[15]", "upd1_data[16]", "upd1_data[17]", "upd1_data[18]",
  "upd1_data[19]", "upd1_data[20]", "upd1_data[21]", "upd1_data[22]", "upd1_data[23]",
  "upd1_data[24]", "upd1_data[25]", "upd1_data[26]", "upd1_data[27]", "upd1_data[28]",
  "upd1_data[29]", "upd1_data[30]", "upd1_data[31]", "upd1_data[96]", "upd1_data[97]",
  "upd1_data[98]", "upd1_data[99]", "upd1_data[100]", "upd1_data[101]",
  "upd1_data[102]", "upd1_data[103]", "upd1_data[104]", "upd1_data[105]",
  "upd1_data[106]", "upd1_data[107]", "upd1_data[108]", "upd1_data[109]",
  "upd1_data[110]", "upd1_data[111]", "upd1_data[112]", "upd1_data[113]",
  "upd1_data[114]", "upd1_data[115]", "upd1_data[116]", "upd1_data[117]",
  "upd1_data[118]", "upd1_data[119]", "upd1_data[120]", "upd1_data[121]",
  "upd1_data[122]", "upd1_data[123]", "upd1_data[124]", "upd1_data[125]",
  "upd1_data[126]", "upd1_data[127]"
]
reason = "update word bits 31:13 and 127:96 are reserved and ignored by the interface (section Update lanes, Update word table)"

[[allow]]
what = "unread_input"
names = [
  "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]",
  "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]",
  "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]",
  "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
  "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]",
  "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"
]
reason = "the only writable register, CTRL, holds bits 3:0; other bits of a write are ignored (interface, section Register map)"

# The ECO starts from release 1.2's final database. The gates listed under except are the
# old next-state logic of the 32 MAX_LATENCY registers, which nothing reads after the change
# and the ECO removes (eco1_apply.rpt of the ECO stage).
[frozen]
start = "build/flow/results/asap7/coquina_bse/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_67383_", "_67384_", "_67385_", "_67386_", "_67387_", "_67388_", "_67390_", "_67391_",
  "_67392_", "_67393_", "_67394_", "_67395_", "_67396_", "_67397_", "_67399_", "_67400_",
  "_67401_", "_67402_", "_67403_", "_67404_", "_67405_", "_67407_", "_67408_", "_67409_",
  "_67410_", "_67411_", "_67413_", "_67414_", "_67415_", "_67416_", "_67417_", "_67418_",
  "_67419_", "_67420_", "_67421_", "_67422_", "_67423_", "_67425_", "_67426_", "_67427_",
  "_67428_", "_67429_", "_67430_", "_67431_", "_67432_", "_67434_", "_67435_", "_67437_",
  "_67438_", "_67439_", "_67440_", "_67441_", "_67443_", "_67445_", "_67447_", "_67448_",
  "_67449_", "_67450_", "_67451_", "_67452_", "_67453_", "_67454_", "_67455_", "_67456_",
  "_67457_", "_67458_", "_67459_", "_67460_", "_67461_", "_67462_", "_67463_", "_67464_",
  "_67465_", "_67466_", "_67467_", "_67468_", "_67469_", "_67470_", "_67471_", "_67472_",
  "_67473_", "_67474_", "_67476_", "_67477_", "_67478_", "_67479_", "_67480_", "_67481_",
  "_67483_", "_67484_", "_67485_", "_67486_", "_67487_", "_67488_", "_67489_", "_67490_",
  "_67491_", "_67492_", "_67493_", "_67494_", "_67495_", "_67499_", "_67503_", "_67504_",
  "_67505_", "_67506_", "_67507_", "_67508_", "_67510_", "_67511_", "_67512_", "_67513_",
  "_67514_", "_67515_", "_67516_", "_67517_", "_67518_", "_67519_", "_67520_", "_67521_",
  "_67522_", "_67523_", "_67526_", "_67527_", "_67528_", "_67529_", "_67530_", "_67531_",
  "_67533_", "_67534_", "_67536_", "_67537_", "_67538_", "_67539_", "_67540_", "_67541_",
  "_67542_", "_67543_", "_67545_", "_67546_", "_67547_", "_67548_", "_67549_", "_67550_",
  "_67551_", "_67552_", "_67553_", "_67554_", "_67555_", "_67556_", "_67557_", "_67558_",
  "_67559_", "_67560_", "_67561_", "_67562_", "_67563_", "_67564_", "_67565_", "_67566_",
  "_67567_", "_67568_", "_67569_", "_67570_", "_74991_", "_74992_", "place8222",
  "place8223"
]
reason = "the old next-state logic of MAX_LATENCY, removed by the ECO because nothing reads it after the change"

# No start cell may move. The new cells are the fan-in cones of the 32 changed registers in
# the patched netlist (193 cells), so the ECO may add no more than that.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 193

# committed hand-off views of release 1.3 (make eco1-views, eco1-views-commit)
[[rebuilt]]
committed = "views/eco1/coquina_bse.lef"
built = "build/eco1/views/lef/coquina_bse.lef"

[[rebuilt]]
committed = "views/eco1/coquina_bse_SS.lib"
built = "build/eco1/views/lib/coquina_bse_SS.lib"

[[rebuilt]]
committed = "views/eco1/coquina_bse_TT.lib"
built = "build/eco1/views/lib/coquina_bse_TT.lib"

[[rebuilt]]
committed = "views/eco1/coquina_bse_FF.lib"
built = "build/eco1/views/lib/coquina_bse_FF.lib"

[[rebuilt]]
committed = "views/eco1/coquina_bse.func.sdc"
built = "build/eco1/views/sdc/coquina_bse.func.sdc"

[[rebuilt]]
committed = "views/eco1/coquina_bse.shift.sdc"
built = "build/eco1/views/sdc/coquina_bse.shift.sdc"
