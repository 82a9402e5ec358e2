source /opt/signoff/sdc.tcl
source constraints/chains.sdc

# LANE INPUTS
set core_outside [at_mean_arrival clk]
set lane_inputs [get_ports {lane_valid* lane_data* lane_path*}]
set_input_delay {*}$core_outside -max 285 $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs

# PACKET OUTPUTS
set_output_delay {*}$core_outside -max 355 [get_ports pkt_*]
set_output_delay {*}$core_outside -min 0 [get_ports pkt_*]

# APB
set apb_outside [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 1800 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 1800 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# TEST PORTS ON CLK
set core_test_budget [expr {0.4 * $core_period}]
set core_test_inputs [get_ports [concat test_mode test_scan_en test_bist_en $core_scan_in]]
set core_test_outputs [get_ports [concat test_bist_done test_bist_fail $core_scan_out]]
set_input_delay {*}$core_outside -max $core_test_budget $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max $core_test_budget $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs

# TEST PORTS ON APB_PCLK
set apb_test_budget [expr {0.4 * $apb_period}]
set_input_delay {*}$apb_outside -max $apb_test_budget [get_ports $apb_scan_in]
set_input_delay {*}$apb_outside -min 0 [get_ports $apb_scan_in]
set_output_delay {*}$apb_outside -max $apb_test_budget [get_ports $apb_scan_out]
set_output_delay {*}$apb_outside -min 0 [get_ports $apb_scan_out]
