# Lane partition sas_lane, placed LANES times in sas_link
kind = "block"
kit = "asap7"
cells = 68000                       # twice the lane estimate of 34,000

[limits]
ir_drop_pct = 0.5                   # lane share of the 2% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"             # M6 and M7 stay free for the top

[power]
macro_mw.fakeregfile_128x64 = 2.5   # each SRAM at full rate

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# OUTLINE

[[goal]]
figure = "die_area_um2"             # 100.98 x 83.97 um: the lane at 56% starting utilization with its four SRAMs
max = 8500
