source flow/prx_1600/classes.tcl
source flow/prx_1600/slvt_swap.tcl

# SLEW MARGIN
# As for the speed grade: the sign-off timer reads more slew on long nets of many pins.
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/congestion.rpt

# SWAP ON ROUTED ESTIMATES
estimate_parasitics -global_routing
failing_by_class $results/reports/global_route_classes_before.txt $setup_reserve
set report $results/reports/global_route_slvt.txt
file delete $report
slvt_swap $swap_target $swap_rounds $report global_routing
failing_by_class $results/reports/global_route_classes.txt $setup_reserve
timing_summary $results/reports/global_route_timing_swapped.txt

# GUIDES
# The guides give the tracks that global routing took beside each spare group
write_guides $results/6_global_route.guide

save_stage 6_global_route
write_def $results/6_global_route.def
