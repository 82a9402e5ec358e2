source flow/prx_1600/classes.tcl
source flow/prx_1600/slvt_swap.tcl

# SWAP ON THE BUILT TREE
# Repair after the tree may have resized swapped cells back out of SLVT, and the tree's own
# skew and derates are now in every path.
estimate_parasitics -placement
failing_by_class $results/reports/cts_classes_before.txt
set report $results/reports/cts_slvt.txt
file delete $report
slvt_swap $swap_target $swap_rounds $report placement
failing_by_class $results/reports/cts_classes.txt
timing_summary $results/reports/cts_timing_swapped.txt

save_stage 5_cts
write_def $results/5_cts.def
