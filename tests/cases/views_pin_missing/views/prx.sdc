current_design prx
create_clock -name clk -period 714.000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 285.000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data_in[0]}]
set_input_delay 285.000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data_in[1]}]
set_output_delay 355.000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data_out[0]}]
set_output_delay 355.000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data_out[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} [get_ports {data_in[0]}]
set_load -pin_load 4.000 [get_ports {data_out[0]}]
