# The released memory test mode with the core clock at 1.6 GHz
set core_period 625
set apb_period 4000
source constraints/clocks.sdc

# CASE ANALYSIS
# March engines own the banks at speed while words are dropped
set_case_analysis 1 [get_ports test_bist_en]
# Reset synchronizers in use, no bypass
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their functional input, clock gates follow their enables
set_case_analysis 0 [get_ports test_scan_en]

source constraints/interface.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
