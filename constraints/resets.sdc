# ASYNCHRONOUS RESETS
# rst_n and apb_presetn change at any time and reach the reset synchronizers only. Each gets
# an input delay so that its paths start, apb_presetn with the APB budget, and the maximum
# delays below bound them instead of a clock edge.
set_input_delay {*}$core_outside -max 0 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max 1800 [get_ports apb_presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_presetn]

# One core period from the pin to the first stages of the core reset synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]

# The APB reset counts its bus budget, so it gets one APB period to its synchronizer.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_presetn]

# A reset edge has no phase to either clock, so it has no hold check.
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
