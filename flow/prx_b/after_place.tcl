source flow/prx_1600/classes.tcl
source flow/prx_1600/slvt_swap.tcl

# ENDS UNDER THE RESERVE, BEFORE THE SWAP
estimate_parasitics -placement
failing_by_class $results/reports/place_classes_before.txt $setup_reserve

# SWAP
if {$recipe ne "released"} {
  set report $results/reports/place_slvt.txt
  file delete $report
  slvt_swap $swap_target $swap_rounds $report placement
  failing_by_class $results/reports/place_classes.txt $setup_reserve
  lassign [slvt_count] cells slvt_logic slvt_tree
  set channel [open $report a]
  puts $channel [format "SLVT logic cells %d of %d (%.1f%%)" $slvt_logic $cells [expr {100.0 * $slvt_logic / $cells}]]
  close $channel
}
report_worst_slack -max > $results/reports/place_timing_swapped.txt
report_tns >> $results/reports/place_timing_swapped.txt

# NAMES
# The stitch gives an odd chain's end inverter and its output net one name, and a netlist in
# which a net and a cell share a name cannot be read. Such nets take a suffix.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

save_stage 4_place
write_def $results/4_place.def
write_verilog $results/4_place.v
