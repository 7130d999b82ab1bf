# Release 1.4: CTRL.PAIR_SAME_WORD and CTRL.SPLIT_SEEN, laid out on release 1.3's outline and pins
include = "signoff/jibe_sq_compact.limits.toml"
name = "jibe_sq_compact-eco2"
design = "eco2/design.json"

[files]
synth = "build/jibe_sq_compact_eco2/1_synth.v"
def = "build/jibe_sq_compact_eco2/6_final.def"
gds = "build/jibe_sq_compact_eco2/6_final.gds"

# same outline, pins and pin order as release 1.3
[frozen]
start = "build/jibe_sq_compact/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 drops into the place of release 1.3 in the core's floorplan; placement and the clock tree are its own"

# own targets of the release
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
reason = "scan chains are stitched by placement after global placement; the spare flops stay off them"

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
gated_by = ["u_cfg_reset.stage2"]
reason = "four-phase request and acknowledge of the register port, each through a two-flop synchronizer. The request is held low by the cfg_clk domain's synchronized reset, which falls at once and rises only after the request flop has been cleared, so the gate changes with one input at a time."

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_write_q", "u_regs.cfg_addr_q", "u_regs.cfg_wdata_q", "u_regs.core_rdata_q"]
reason = "request fields and read data are held stable by the handshake and sampled only after the synchronized request or acknowledge, and the request is low while the cfg_clk domain is in reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
reason = "asynchronous resets, asserted at once and released through each domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_cfg_reset.stage2"]
reason = "the cfg_clk domain's synchronized reset holds the register port's request low, and enters the core_clk domain only through the request's two-flop synchronizer"
