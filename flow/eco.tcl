source [file join [file dirname [info script]] closing.tcl]

# MODES
# Func at both corners, and shift at FF, where the resets and the test and APB inputs are
# timed as tester inputs. The first set_mode names the mode that open_corners reads.
set_mode func
open_corners 7_route
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_FF -mode shift -liberty [concat [corner_libraries FF] [tree_libraries FF]]
set scenes {SS FF shift_FF}
set_extraction_rules_file $rcx_rules
set report $results/reports/eco.txt

proc extract_wires {} {
  extract_parasitics -for_timing -ext_model_file $::rcx_rules
  write_spef $::results/8_eco.spef
  foreach scene $::scenes {
    read_spef -corner $scene $::results/8_eco.spef
  }
}

proc failing_ends {} {
  set ends {}
  foreach pin [sta::endpoints] {
    foreach side {slack_max slack_min} {
      set slack [get_property $pin $side]
      if {$slack ne "" && $slack < 0} {
        lappend ends [get_full_name $pin]
        break
      }
    }
  }
  return $ends
}

proc figures {} {
  dict create \
    "setup WNS (ps)" [format %.1f [sta::worst_slack -max]] \
    "setup TNS (ps)" [format %.1f [sta::total_negative_slack -max]] \
    "setup ends failing" [sta::endpoint_violation_count max] \
    "hold WNS (ps)" [format %.1f [sta::worst_slack -min]] \
    "hold TNS (ps)" [format %.1f [sta::total_negative_slack -min]] \
    "hold ends failing" [sta::endpoint_violation_count min] \
    "slew violations" [sta::max_slew_violation_count] \
    "capacitance violations" [sta::max_capacitance_violation_count]
}

proc misses {figures {slow_nets {}}} {
  expr {[dict get $figures "setup WNS (ps)"] < 0 || [dict get $figures "hold WNS (ps)"] < 0
        || [dict get $figures "slew violations"] > 0 || [dict get $figures "capacitance violations"] > 0
        || [llength $slow_nets] > 0}
}

# SLEW AS SIGN-OFF TIMES IT
# Nets with a pin over its slew limit in the sign-off timer's report of 7_route, which the
# router's own timing does not see
proc signoff_slew_nets {file} {
  if {![file exists $file]} {
    error "no slew report of 7_route from the sign-off timer: $file"
  }
  set channel [open $file]
  set nets {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
      set net [get_full_name [get_nets -of_objects [get_pins $name]]]
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }
  close $channel
  if {![regexp -line {^violators (\d+)$} [exec cat $file] -> count]} {
    error "slew report $file has no count of violators"
  }
  if {$count > 0 && [llength $nets] == 0} {
    error "slew report $file counts $count violators but lists no pin"
  }
  return $nets
}

# The driver of each such net takes the strongest buffer or inverter of its threshold voltage
proc strengthen_drivers {nets} {
  foreach name $nets {
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == output"] {
      set inst [get_property $pin instance]
      set master [get_property $inst ref_name]
      if {![regexp {^(BUF|INV)x\w+_ASAP7_75t_(\w+)$} $master -> kind vt]} {
        error "net $name over its slew limit is driven by $master, which is no buffer or inverter"
      }
      set stronger [dict get {BUF BUFx6f INV INVx6} $kind]_ASAP7_75t_$vt
      if {$stronger eq $master} {
        error "net $name over its slew limit is already driven by $master"
      }
      replace_cell $inst [get_lib_cells */$stronger]
      puts "slew: [get_full_name $inst] $master -> $stronger for net $name"
    }
  }
}

proc worst_paths {file} {
  foreach {delay scene} {max SS min FF min shift_FF} {
    set channel [open $file a]
    puts $channel "\n[string toupper $delay] AT $scene"
    close $channel
    report_checks -path_delay $delay -group_path_count 5 -format end -scenes $scene >> $file
  }
}

# Master, place and orientation of every cell
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Instance pins and ports of every signal net
proc net_pins {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc changed_cells {states} {
  set changed [dict create]
  dict for {name state} [cell_states] {
    if {![dict exists $states $name] || [dict get $states $name] ne $state} {
      dict set changed $name 1
    }
  }
  return $changed
}

# ENDS BEFORE
set slow_nets [signoff_slew_nets $results/reports/slew_7_route.txt]
extract_wires
set before [figures]
set failing_before [failing_ends]
if {![misses $before $slow_nets]} {
  set file [open $report w]
  puts $file "Nothing misses on extracted wires: 7_route passes on unchanged.\n"
  puts $file [format "%-24s %10s" "nets over slew (sign-off timer)" 0]
  dict for {name value} $before {
    puts $file [format "%-24s %10s" $name $value]
  }
  close $file
  worst_paths $report
  # Copied rather than written, so that the database is the routed one byte for byte. The copy
  # keeps the old date, which make would take for a stale stage, so it is dated now.
  file copy -force $results/7_route.odb $results/8_eco.odb
  file mtime $results/8_eco.odb [clock seconds]
} else {
  # REPAIR
  remove_fillers
  set states [cell_states]
  set pins [net_pins]
  global_route -start_incremental
  strengthen_drivers $slow_nets
  repair_design
  # The first call stops where more slack would cost more area than the repair allows for. On
  # a damaged copy of this design that left 15 ends up to 15 ps short, and a second call closed them.
  set setup_margin 5                ;# ps, for the new wires of changed nets
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

  # Cells that the repair left alone are locked, so the legalizer moves only new and resized ones
  set untouched {}
  set changed [changed_cells $states]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend untouched $inst
    }
  }
  detailed_placement
  foreach inst $untouched {
    $inst setPlacementStatus PLACED
  }

  # Wires of nets whose pins changed, were added or moved are routed anew
  set changed [changed_cells $states]
  set rerouted [dict create]
  foreach name [dict keys $changed] {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  dict for {name net_pins} [net_pins] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $net_pins} {
      dict set rerouted $name [[ord::get_db_block] findNet $name]
    }
  }
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $results/reports/congestion_eco.rpt

  # ROUTE
  detailed_route -output_drc $results/reports/eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_time_limit $route_time_limit
  global_connect
  save_stage 8_eco

  # ENDS AFTER
  extract_wires
  set after [figures]
  set failing_after [failing_ends]
  set repaired 0
  foreach name $failing_before {
    if {$name ni $failing_after} {
      incr repaired
    }
  }
  set drc [open $results/reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
  set new_cells 0
  foreach name [dict keys $changed] {
    if {![dict exists $states $name]} {
      incr new_cells
    }
  }

  set file [open $report w]
  puts $file "One ECO round on 7_route: [llength $failing_before] ends failed.\n"
  puts $file "nets over slew (sign-off timer), drivers strengthened: [llength $slow_nets] ([join $slow_nets {, }])\n"
  puts $file [format "%-24s %10s %10s" "" before after]
  dict for {name value} $before {
    puts $file [format "%-24s %10s %10s" $name $value [dict get $after $name]]
  }
  puts $file ""
  puts $file "ends repaired           $repaired of [llength $failing_before]"
  puts $file "ends failing after      [llength $failing_after]"
  puts $file "cells new               $new_cells"
  puts $file "cells resized or moved  [expr {[dict size $changed] - $new_cells}]"
  puts $file "nets routed anew        [dict size $rerouted]"
  puts $file "router markers          $markers\n"
  close $file
  worst_paths $report

  # A round that leaves a miss keeps its database under another name, so make runs it again.
  if {[misses $after] || $markers > 0} {
    file rename -force $results/8_eco.odb $results/8_eco_unclosed.odb
    error "ECO round left [llength $failing_after] failing ends and $markers router markers, see $report"
  }
}
