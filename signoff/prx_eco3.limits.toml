# Mitchella-PRX receive engine, one flat level: ECO 3, a functional fix on ECO 2 (release 1.4).
# ECO 2's limits, unchanged.

kind = "block"
kit = "asap7"

# the released block has about 106,000 placed cells and the spare groups about 2,100 more;
# this is the ceiling at twice that
cells = 216000

# SS, TT and FF are the kit's default corners

[limits]
# 3% at 1.25 times the heaviest workload; static drop is linear in current, so 2.4% at that workload's own power
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# every macro is accessed every cycle in the heaviest workload
macro_mw = { fakeram_256x128 = 4.0 }
# power and static drop over the heaviest workload's own window, all lanes busy
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func", "bist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# PORT BUDGETS

[[timing.port]]
name = ["lane_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.285]

[[timing.port]]
name = ["pkt_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["test_*"]
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# GOALS

[[goal]]
figure = "bench_lane_gbps"      # FIGURE lane_gbps of the workload run
min = 44.8

[[goal]]
figure = "bench_latency_cycles" # FIGURE latency_cycles of the workload run
max = 10

# outline fixed at RTL freeze: 203.904 x 302.400 um, 63% starting utilization, 3:2
[[goal]]
figure = "die_area_um2"
min = 61600
max = 61700
