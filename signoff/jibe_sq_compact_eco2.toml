# Release 1.4: ECO 2 in metal only on release 1.3's routed layout, with its spare cells
include = "signoff/jibe_sq_compact.limits.toml"
name = "jibe_sq_compact-eco2"
design = "eco2/design.json"

[files]
synth = "build/jibe_sq_compact_eco2/1_synth.v"
def = "build/jibe_sq_compact_eco2/6_final.def"
gds = "build/jibe_sq_compact_eco2/6_final.gds"

# Release 1.3's final layout is the start. No cell changes, so only the masks of M1 to M6 and
# V1 to V5 may differ, and M7 and V6 are held as they are.
[frozen]
start = "build/jibe_sq_compact/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M7", "V6"]
except = ["spare_4_0_dffhqn_0"]
reason = "the spare flop that holds CTRL.SPLIT_SEEN becomes a new sink on the existing core_clk leaf of the CTRL flops"

# own targets of the change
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
max = 21

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 45.7

# modes
[[mode]]
name = "func"
sdc = ["constraints/jibe_sq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jibe_sq_shift.sdc"]

# seven-layer stack from the layer-set script
[platform]
lef = [
  "build/kit/asap7_tech_m7.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# register-file banks
[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# byte-mask sweep of the filter, as in the grade
[[extra_bench]]
top = "filter_mask_tb"
files = ["tests/cases/filter_mask_tb.sv"]
plusargs = [""]

# clock gates with their pulse check
[sim]
models = ["build/jibe_sq_compact_eco2/src/tb/clock_gate_cells.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement; the spare flops stay off them, the one that ECO 2 uses too"

# load addresses below the line
[[allow]]
what = "unread_input"
names = ["ldu_ex0_addr[0]", "ldu_ex0_addr[1]", "ldu_ex0_addr[2]", "ldu_ex0_addr[3]", "ldu_ex0_addr[4]", "ldu_ex0_addr[5]",
         "ldu_ex1_addr[0]", "ldu_ex1_addr[1]", "ldu_ex1_addr[2]", "ldu_ex1_addr[3]", "ldu_ex1_addr[4]", "ldu_ex1_addr[5]"]
reason = "the filter keeps only the line hash of addr[45:6]; the offset within the line is part of the port for the core's convenience"

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req_q", "u_regs.core_ack_q"]
reason = "four-phase request and acknowledge of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_write_q", "u_regs.cfg_addr_q", "u_regs.cfg_wdata_q", "u_regs.core_rdata_q"]
reason = "request fields and read data are held stable by the handshake and sampled only after the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
reason = "asynchronous resets, asserted at once and released through each domain's two-flop reset synchronizer"
