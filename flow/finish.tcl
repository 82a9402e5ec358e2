source [file join [file dirname [info script]] closing.tcl]

open_corners 8_eco

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
# The kit's LEF has no antenna rules, so the antenna check is run for its record only.
check_antennas -report_file $results/reports/antenna.txt
detailed_route -check_only -output_drc $results/reports/final_drc.rpt

# OUTPUTS
# The database and the DEF are written ahead of extraction, which drops the router's patches.
save_stage final
write_def $results/final.def
write_verilog $results/final.v

# TIMING ON EXTRACTED WIRES
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
write_spef $results/final.spef
foreach corner $corners {
  read_spef -corner $corner $results/final.spef
}
timing_summary $results/reports/final_timing.txt
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout cap slew} \
  -corner SS >> $results/reports/final_timing.txt
report_checks -path_delay min -group_path_count 3 -format full -fields {fanout cap slew} \
  -corner FF >> $results/reports/final_timing.txt
report_clock_skew -setup > $results/reports/final_skew.txt
report_clock_skew -hold >> $results/reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final_drv.txt
report_design_area
report_cell_usage > $results/reports/final_cells.txt
