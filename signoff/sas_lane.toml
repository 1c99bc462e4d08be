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
