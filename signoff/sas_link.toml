include = "signoff/sas_link.limits.toml"
design = "designs/sas_link.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "sas_lane"
lef = "build/sas_lane/views/sas_lane.lef"
gds = "build/sas_lane/final.gds"
lib = { slow = "build/sas_lane/views/sas_lane_slow.lib", typical = "build/sas_lane/views/sas_lane_typical.lib", fast = "build/sas_lane/views/sas_lane_fast.lib" }

[files]
synth = "build/sas_link/synth/synth.v"
def = "build/sas_link/final.def"
gds = "build/sas_link/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sas_link.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sas_link.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are chained by place after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each pin clears its two-stage reset synchronizer at once and is released through it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers have no scan twin, so shift mode leaves them as in functional mode"

# PORT BUDGETS
# The specification's budgets stand in the limits. Scan ports take the transport's share in functional mode, and every
# port gets 4 ns of the shift period.

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
