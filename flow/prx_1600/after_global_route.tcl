source flow/prx_1600/classes.tcl
source flow/prx_1600/slvt_swap.tcl

# SLEW MARGIN
# The sign-off timer reads about twice the slew of this one at the far pins of long nets of
# many pins. With no margin three nets of the scan enable's buffer tree were up to 451 ps at
# sign-off against the limit of 320, and the ECO stage's stock driver swap left eight pins over.
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/congestion.rpt

# SWAP ON ROUTED ESTIMATES
estimate_parasitics -global_routing
failing_by_class $results/reports/global_route_classes_before.txt
set report $results/reports/global_route_slvt.txt
file delete $report
slvt_swap $swap_target $swap_rounds $report global_routing
failing_by_class $results/reports/global_route_classes.txt
timing_summary $results/reports/global_route_timing_swapped.txt

save_stage 6_global_route
write_def $results/6_global_route.def
