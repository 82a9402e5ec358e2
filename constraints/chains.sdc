# SCAN PORTS BY CLOCK
# Chains 0 to 16 (two a lane and the shared core logic) run on clk, chain 17 (APB logic) on apb_pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend core_scan_in "test_scan_in\[$chain\]"
    lappend core_scan_out "test_scan_out\[$chain\]"
}
set apb_scan_in {test_scan_in[17]}
set apb_scan_out {test_scan_out[17]}
