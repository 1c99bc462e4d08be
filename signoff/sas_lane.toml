include = "signoff/sas_lane.limits.toml"
design = "designs/sas_lane.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[files]
synth = "build/sas_lane/synth/synth.v"
def = "build/sas_lane/final.def"
gds = "build/sas_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sas_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sas_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are chained by place after global placement"

# PORT BUDGETS
# Derived from the block's in the timing constraints note

[[timing.port]]
name = "sd_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
