source flow/prx_1600/classes.tcl
source flow/prx_1600/slvt_swap.tcl

# SWAP ON THE BUILT TREE
estimate_parasitics -placement
failing_by_class $results/reports/cts_classes_before.txt $setup_reserve
set report $results/reports/cts_slvt.txt
file delete $report
slvt_swap $swap_target $swap_rounds $report placement
failing_by_class $results/reports/cts_classes.txt $setup_reserve
timing_summary $results/reports/cts_timing_swapped.txt

save_stage 5_cts
write_def $results/5_cts.def
