source [file join [file dirname [info script]] closing.tcl]

open_corners $::env(STAGE)
set lanes $::env(LANES)
if {[info exists ::env(SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  estimate_parasitics -placement
}

# SINKS
# Clock pins of registers and banks on the core clock, by tile: each lane, and the
# shared logic with the lane gates' enable registers. Clock gates are not sinks.
proc owner_of {name} {
  if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.u_lane\.} $name -> lane]} {
    return $lane
  }
  return shared
}
set port_registers {}
foreach pin [get_fanout -from [get_ports {lane_valid* lane_data* lane_path*}] -endpoints_only] {
  if {[catch {get_full_name [$pin instance]} cell]} continue
  dict set port_registers $cell 1
}
foreach pin [get_fanin -to [get_ports pkt_*] -startpoints_only] {
  if {[catch {get_full_name [$pin instance]} cell]} continue
  dict set port_registers $cell 1
}

array set late {}
array set early {}
set ports_late {}
set ports_early {}
foreach pin [get_pins -hierarchical {*/CLK */clk}] {
  if {![get_property $pin is_register_clock]} continue
  # Spare flops have their clock pin on a tie cell and no clock
  set clocks [get_property $pin clocks]
  if {![llength $clocks] || [lsearch [get_full_name $clocks] clk] < 0} continue
  set cell [get_full_name [$pin instance]]
  if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
  set owner [owner_of $cell]
  lappend late($owner) [get_property $pin arrival_max_rise]
  lappend early($owner) [get_property $pin arrival_min_rise]
  if {[dict exists $port_registers $cell]} {
    lappend ports_late [get_property $pin arrival_max_rise]
    lappend ports_early [get_property $pin arrival_min_rise]
  }
}

# REPORT
proc spread {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]
}
set out [open $results/reports/clock_$::env(STAGE).txt w]
puts $out "Core clock arrival at register and bank clock pins, ps ($::env(STAGE))"
puts $out [format "%-8s %6s  %7s %7s %7s %6s   %7s %7s %6s" tile sinks "SS min" mean "max" skew "FF min" "max" skew]
set all_late {}
set all_early {}
foreach owner [concat [lsort -integer [array names late -regexp {^\d+$}]] shared] {
  lassign [spread $late($owner)] low mean high
  lassign [spread $early($owner)] fast_low fast_mean fast_high
  puts $out [format "%-8s %6d  %7.1f %7.1f %7.1f %6.1f   %7.1f %7.1f %6.1f" $owner [llength $late($owner)] \
    $low $mean $high [expr {$high - $low}] $fast_low $fast_high [expr {$fast_high - $fast_low}]]
  lappend all_late {*}$late($owner)
  lappend all_early {*}$early($owner)
}
lassign [spread $all_late] low mean high
lassign [spread $all_early] fast_low fast_mean fast_high
puts $out [format "%-8s %6d  %7.1f %7.1f %7.1f %6.1f   %7.1f %7.1f %6.1f" all [llength $all_late] \
  $low $mean $high [expr {$high - $low}] $fast_low $fast_high [expr {$fast_high - $fast_low}]]
lassign [spread $ports_late] low mean high
lassign [spread $ports_early] fast_low fast_mean fast_high
puts $out [format "port registers %d: SS %.1f below and %.1f above their mean, FF %.1f below and %.1f above" \
  [llength $ports_late] [expr {$mean - $low}] [expr {$high - $mean}] \
  [expr {$fast_mean - $fast_low}] [expr {$fast_high - $fast_mean}]]
close $out
