include = "signoff/sas_link.limits.toml"
design = "designs/sas_link.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
