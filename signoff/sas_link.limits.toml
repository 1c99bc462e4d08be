# Top level sas_link
kind = "block"
kit = "asap7"
cells = 56000                       # twice the top's own estimate of 28,000

[limits]
ir_drop_pct = 1.5                   # top share of the 2% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# PORT BUDGETS

[[timing.port]]
name = "sd_*"                       # SerDes, 35% of core_clk
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tp_*"                       # transport channels, 40% of core_clk
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"                      # AHB-Lite, half of fab_clk
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT

[[goal]]
figure = "bench_lane_payload_gbps"  # least lane rate, either way
min = 19.2

# OUTLINE

[[goal]]
figure = "die_area_um2"             # 456.5 x 229.8 um: two rows of four lanes at 56%, 12 um channels, top strip
max = 105000
