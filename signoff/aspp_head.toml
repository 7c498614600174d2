include = "signoff/aspp_head.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/aspp_head/base/1_2_yosys.v"
def = "build/flow/results/asap7/aspp_head/base/6_final.def"
gds = "build/flow/results/asap7/aspp_head/base/6_final.gds"

# MACROS
# fakeram7_64x256 ships no model, and the kit's other models OR a write into
# the old word, so all three use the project's models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/aspp_head.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/aspp_head.sdc"]
vars = { MODE = "shift" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
