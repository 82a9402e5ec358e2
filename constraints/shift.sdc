set core_period 5000
set apb_period 5000
source constraints/clocks.sdc

# CASE ANALYSIS
# The tester drives the resets straight through the synchronizer bypass
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its chain input and every clock gate is open
set_case_analysis 1 [get_ports test_scan_en]

# PORTS ON CLK
# In shift the resets are ordinary tester inputs, timed like every other port.
source /opt/signoff/sdc.tcl
source constraints/chains.sdc
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports [concat {lane_valid* lane_data* lane_path* rst_n test_mode test_scan_en test_bist_en} $core_scan_in]]
set core_outputs [get_ports [concat {pkt_* test_bist_done test_bist_fail} $core_scan_out]]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# PORTS ON APB_PCLK
set apb_outside [at_mean_arrival apb_pclk]
set apb_inputs [get_ports [concat {apb_presetn apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*} $apb_scan_in]]
set apb_outputs [get_ports [concat {apb_prdata* apb_pready apb_pslverr} $apb_scan_out]]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

source constraints/crossings.sdc
