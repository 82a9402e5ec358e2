source [file join [file dirname [info script]] closing.tcl]

# READY TO ROUTE
# The detailed route takes most of the flow's time, so it starts only on a global route
# whose setup is nearly met; the global route itself stops on overflow. ROUTE_ANYWAY
# gives the reason to route a design that misses.
open_corners 6_shift_hold
estimate_parasitics -global_routing
set worst [sta::worst_slack -max]
if {$worst < $route_least_slack} {
  if {![info exists ::env(ROUTE_ANYWAY)]} {
    error [format "setup misses by %.0f ps at global route" [expr {-$worst}]]
  }
  puts [format "setup misses by %.0f ps at global route, routed anyway: %s" [expr {-$worst}] $::env(ROUTE_ANYWAY)]
}

# ROUTE
detailed_route -output_drc $results/reports/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_time_limit $route_time_limit

save_stage 7_route

# The sign-off timer's slew check reads the routed design as DEF
write_def $results/7_route.def
