include = "signoff/jibe_sq.limits.toml"
design = "design.json"

[files]
synth = "build/jibe_sq/1_synth.v"
def = "build/jibe_sq/6_final.def"
gds = "build/jibe_sq/6_final.gds"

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

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement"
