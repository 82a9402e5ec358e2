# CLOCK CROSSINGS
# clk and apb_pclk are asynchronous. Every crossing is a toggle or a reset flag into a
# two-stage synchronizer, or data held stable until such a toggle has arrived. One core
# period bounds each path, so held data settles before the synchronized toggle selects it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]

# The same bound from the APB side into the core.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]

# The clocks have no phase relation, so a crossing has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# Likewise from the APB side into the core.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
