source [file join [file dirname [info script]] closing.tcl]

# HOLD IN SHIFT
# Shift opens every clock gate and times the resets and the test and APB inputs as tester
# inputs, which the functional SDC never does. Sign-off found three such inputs 18 to 25 ps
# short of hold at their first register. Each register input that misses gets a buffer of
# its own. A hold repair in this mode padded 354 ends, bank pins among them, and setup at
# the bank addresses then missed by 46 ps in func.
open_corners 6_global_route 1 $::env(SHIFT_SDC)
estimate_parasitics -global_routing
timing_summary $results/reports/shift_hold_before_repair.txt

proc missing_hold {} {
  set pins {}
  foreach pin [get_pins -hierarchical {*/D */SI}] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $::shift_hold_margin} {
      lappend pins $pin
    }
  }
  return $pins
}

set shift_hold_buffer BUFx2_ASAP7_75t_R
# At a target of 0 the estimate left 0.8 ps and sign-off found 3.5 ps missing at FF.
set shift_hold_margin 5
global_route -start_incremental
set added 0
for {set round 0} {$round < 6} {incr round} {
  set pins [missing_hold]
  if {![llength $pins]} break
  foreach pin $pins {
    insert_buffer -buffer_cell $shift_hold_buffer -load_pins [get_full_name $pin] \
      -buffer_name shift_hold -net_name shift_hold
    incr added
  }
  estimate_parasitics -placement
}
puts "$added shift hold buffers"
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/congestion_shift.rpt

estimate_parasitics -global_routing
timing_summary $results/reports/shift_hold.txt
report_checks -path_delay min -group_path_count 5 -format end -corner FF >> $results/reports/shift_hold.txt

save_stage 6_shift_hold
