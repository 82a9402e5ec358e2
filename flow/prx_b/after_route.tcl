source flow/prx_1600/classes.tcl
source flow/prx_1600/slvt_swap.tcl

# SWAP ON EXTRACTED WIRES
# A twin has the footprint and pins of its cell, so the wiring stays as routed. The ECO stage
# that follows extracts again and repairs what still lies under the reserve.
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
write_spef $results/7_route_swap.spef
foreach corner $corners {
  read_spef -corner $corner $results/7_route_swap.spef
}
failing_by_class $results/reports/route_classes_before.txt $setup_reserve
set report $results/reports/route_slvt.txt
file delete $report
slvt_swap $swap_target $swap_rounds $report none
failing_by_class $results/reports/route_classes.txt $setup_reserve
timing_summary $results/reports/route_timing_swapped.txt
lassign [slvt_count] cells slvt_logic slvt_tree
set channel [open $report a]
puts $channel [format "SLVT cells %d of %d (%.1f%%): %d by the swap, %d in the clock tree" \
  [expr {$slvt_logic + $slvt_tree}] $cells [expr {100.0 * ($slvt_logic + $slvt_tree) / $cells}] $slvt_logic $slvt_tree]
close $channel
file delete $results/7_route_swap.spef

save_stage 7_route
write_def $results/7_route.def
