# The released 1.1 layout timed at the speed grade's period: failing ends by class at SS on
# its own extracted wires, the start against which the speed grade's levers are judged
source flow/load.tcl
source flow/prx_1600/classes.tcl

foreach file [concat [corner_libraries SS] [tree_libraries SS]] {
  read_liberty $file
}
read_db $::env(BASELINE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_values
read_spef $::env(BASELINE_SPEF)

report_worst_slack -max -digits 1 > $results/reports/baseline_timing.txt
report_tns -max -digits 1 >> $results/reports/baseline_timing.txt
failing_by_class $results/reports/baseline_classes.txt
