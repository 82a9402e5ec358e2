source [file join [file dirname [info script]] closing.tcl]

open_corners 5_cts
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
# The stage stops on overflow. The report lists the gcells over their adjusted capacity,
# which is less than their tracks, and is drawn by congestion.py.
global_route -congestion_report_file $results/reports/congestion.rpt

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
timing_summary $results/reports/global_route_before_repair.txt
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/congestion.rpt

# REPORTS
estimate_parasitics -global_routing
timing_summary $results/reports/global_route_timing.txt
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout cap slew} \
  -corner SS >> $results/reports/global_route_timing.txt
report_checks -path_delay min -group_path_count 3 -format full -fields {fanout cap slew} \
  -corner FF >> $results/reports/global_route_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/global_route_drv.txt
report_design_area

save_stage 6_global_route
write_def $results/6_global_route.def
