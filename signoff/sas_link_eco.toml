# ECO revision of the top: transport channels 2 and 3 moved west and 370 ps transport budgets
include = ["signoff/sas_link.limits.toml", "signoff/sas_link.feed.toml", "signoff/sas_link_eco.frozen.toml"]
name = "sas_link-$variant"
design = "designs/sas_link.json"

[vars]
variant = "eco"
layout = "build/sas_link_eco"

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
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sas_link_eco.func.sdc"]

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

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cross.core_ack", "u_cfg_cross.fab_req", "u_stat_cross.core_ack", "u_stat_cross.fab_req", "u_stat_cross.g_event[*].event_ack", "u_stat_cross.g_event[*].event_req"]
reason = "request and acknowledge levels of the configuration, status and event handshakes, each through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_tree.copy[10]"]
reason = "the status crossing's copy of the core reset is read on fab_clk as the core-up flag, through u_stat_cross.u_sync_core_up"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cross.hold"]
to = ["u_cfg_cross.cfg_conn_channel", "u_cfg_cross.cfg_conn_enable", "u_cfg_cross.cfg_conn_width", "u_cfg_cross.cfg_link_reset", "u_cfg_cross.cfg_replay_timeout"]
reason = "the configuration is held on fab_clk from request to acknowledge and loaded on core_clk when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_stat_cross.index_hold"]
to = ["u_stat_cross.index"]
reason = "the status index is held on fab_clk from request to acknowledge and loaded on core_clk when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_stat_cross.sample"]
to = ["u_stat_cross.read_data"]
reason = "the status sample is held on core_clk from acknowledge to the next request and loaded on fab_clk when the synchronized acknowledge arrives"

# PORT BUDGETS
# The specification's budgets stand in the limits, and the ECO revision's SDC sets 370 ps on every transport port, above
# the limits' 285 ps. Scan ports keep the base's transport share of 285 ps in functional mode, and every port gets 4 ns
# of the shift period.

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

# UNREAD INPUTS

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers sit at word addresses and take whole words, so the byte address bits go unread; htrans bit 0 only tells SEQ from NONSEQ and BUSY from IDLE, which a slave with no bursts treats alike; no register field lies above bit 11"

# ECO
# The [frozen] table, with the moved pins and cells of the ECO under except, is written by eco/write_frozen.py from the
# base's and the ECO revision's routed DEFs (make eco-frozen), and sign-off holds it to the one that the run rebuilt.

[[rebuilt]]
committed = "signoff/sas_link_eco.frozen.toml"
built = "build/sas_link_eco/frozen.toml"
