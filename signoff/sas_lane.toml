include = "signoff/sas_lane.limits.toml"
design = "designs/sas_lane.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
