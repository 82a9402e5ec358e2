source [file join [file dirname [info script]] closing.tcl]

# ECO 3: TAG UPDATES WHILE BIST DRAINS
# ECO 2's routed database is copied to start.odb and changed in its wires alone, so every cell
# stays as it is, where it is, fill included. In each lane the update from WB, and the live
# table's flip with it, no longer waits for bist_active to fall. Synthesis made the write as
# AND3(no BIST, no reset, WB valid), so the input on no BIST moves to the no-reset net beside
# it and the gate gives the AND of the other two.
set report $results/reports/eco3.txt
set bist_sdc constraints/bist.sdc
set scenes {SS FF shift_FF bist_SS}

proc open_scenes {name} {
  set_mode func
  open_corners $name
  read_sdc -mode shift $::env(SHIFT_SDC)
  define_scene shift_FF -mode shift -liberty [concat [corner_libraries FF] [tree_libraries FF]]
  read_sdc -mode bist $::bist_sdc
  define_scene bist_SS -mode bist -liberty [concat [corner_libraries SS] [tree_libraries SS]]
  set_extraction_rules_file $::rcx_rules
}

proc extract_wires {name} {
  extract_parasitics -for_timing -ext_model_file $::rcx_rules
  write_spef $::results/$name.spef
  foreach scene $::scenes {
    read_spef -corner $scene $::results/$name.spef
  }
}

# Worst setup and hold slack of each scene, in ps
proc scene_figures {} {
  set figures [dict create]
  foreach scene $::scenes {
    set row {}
    foreach side {max min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend row [format %.1f $worst]
    }
    dict set figures $scene $row
  }
  return $figures
}

# Master, place and orientation of every cell, fill too
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# TIMING OF ECO 2
open_scenes start
extract_wires start
set figures_before [scene_figures]
set states_before [cell_states]

# NETLIST WALKS
set block [ord::get_db_block]
set repeater {^(BUFx|HB\dx)}

proc base_master {inst} {
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""
}

# The cell that drives a net, or NULL for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  if {[llength [$net getBTerms]]} {
    return NULL
  }
  error "[$net getName] has no driver"
}

# The driver of a net, looked for behind the repeaters that the flow put on it
proc logic_driver {net} {
  set inst [net_driver $net]
  while {$inst ne "NULL" && [regexp $::repeater [base_master $inst]]} {
    set inst [net_driver [[$inst findITerm A] getNet]]
  }
  return $inst
}

# Registers that a gate's input reaches backward through at most DEPTH gates
proc source_registers {net depth} {
  set inst [net_driver $net]
  if {$inst eq "NULL"} {
    return {}
  }
  if {[[$inst getMaster] isSequential]} {
    return [list [string map {\\ ""} [$inst getName]]]
  }
  if {$depth == 0} {
    return {}
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend found {*}[source_registers [$iterm getNet] [expr {$depth - 1}]]
  }
  return $found
}

# WRITE GATES
# The flip gate's enable is the lane's write. Synthesis made it in one of two ways: an AND3 of
# no BIST, no reset and WB's valid, or an AND2 of WB's valid and an AND2 of no BIST and no
# reset that the reads share. Either way the write's input that carries the BIST term moves to
# the no-reset net, and the reads keep theirs.
proc input_kind {net} {
  set sources [source_registers $net 4]
  set bist [expr {[lsearch -regexp $sources {u_bist\.state|u_lane\.bist_request}] >= 0}]
  set reset [expr {[lsearch -regexp $sources {u_lane\.rst_unit}] >= 0}]
  set valid [expr {[lsearch -regexp $sources {u_ex\.wb_valid}] >= 0}]
  if {$valid && !$bist && !$reset} {
    return valid
  }
  if {$valid} {
    return other
  }
  return [lindex {other reset bist both} [expr {2 * $bist + $reset}]]
}

# Input pins of a gate by kind
proc inputs_by_kind {gate} {
  set kinds [dict create]
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    dict lappend kinds [input_kind [$iterm getNet]] $iterm
  }
  return $kinds
}

proc one_of {kinds kind gate} {
  if {![dict exists $kinds $kind] || [llength [dict get $kinds $kind]] != 1} {
    error "[$gate getName] ([base_master $gate]) has inputs [dict map {key pins} $kinds {llength $pins}]"
  }
  lindex [dict get $kinds $kind] 0
}

set touched [dict create]
set moved_pins {}
global_route -start_incremental
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
  set flip_gate [$block findInst "gen_lane\\\[$lane\\\].u_lane.u_tag.u_flip_gate.u_cell"]
  if {$flip_gate eq "NULL"} {
    error "lane $lane: no flip gate"
  }
  set gate [logic_driver [[$flip_gate findITerm ENA] getNet]]
  if {$gate eq "NULL"} {
    error "lane $lane: the write comes from a port"
  }
  set kinds [inputs_by_kind $gate]
  one_of $kinds valid $gate
  if {[regexp {^AND3x} [base_master $gate]]} {
    set pin [one_of $kinds bist $gate]
    set reset_net [[one_of $kinds reset $gate] getNet]
  } elseif {[regexp {^AND2x} [base_master $gate]]} {
    set pin [one_of $kinds both $gate]
    set inner [logic_driver [$pin getNet]]
    if {$inner eq "NULL" || ![regexp {^AND2x} [base_master $inner]]} {
      error "lane $lane: no AND2 of no BIST and no reset before [$gate getName]"
    }
    set inner_kinds [inputs_by_kind $inner]
    one_of $inner_kinds bist $inner
    set reset_net [[one_of $inner_kinds reset $inner] getNet]
  } else {
    error "lane $lane: the write comes from [$gate getName], a [base_master $gate]"
  }
  set old_net [$pin getNet]
  dict set touched [$old_net getName] $old_net
  dict set touched [$reset_net getName] $reset_net
  $pin disconnect
  $pin connect $reset_net
  lappend moved_pins [list $lane [string map {\\ ""} [$gate getName]]/[[$pin getMTerm] getName] \
    [$old_net getName] [$reset_net getName]]
}

# ROUTE
# Only the nets that the change touched are routed anew: each moved pin's old and new net.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $results/reports/congestion_eco3.rpt
detailed_route -output_drc $results/reports/eco3_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_time_limit $route_time_limit
global_connect
save_stage 8_eco
extract_wires 8_eco

# REPORT
# No cell can change, so a miss on extracted wires stops the stage.
set figures_after [scene_figures]
set states_after [cell_states]
set failing 0
foreach pin [sta::endpoints] {
  foreach side {slack_max slack_min} {
    set slack [get_property $pin $side]
    if {$slack ne "" && $slack < 0} {
      incr failing
      break
    }
  }
}
set changed 0
set removed 0
dict for {name state} $states_before {
  if {![dict exists $states_after $name]} {
    incr removed
  } elseif {[dict get $states_after $name] ne $state} {
    incr changed
  }
}
set added [expr {[dict size $states_after] - [dict size $states_before] + $removed}]
set channel [open $results/reports/eco3_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel

set file [open $report w]
puts $file "ECO 3 on ECO 2's routed layout (start.odb)\n"
puts $file [format "%-10s %12s %12s %12s %12s" scene "setup before" "setup after" "hold before" "hold after"]
foreach scene $scenes {
  lassign [dict get $figures_before $scene] setup_before hold_before
  lassign [dict get $figures_after $scene] setup_after hold_after
  puts $file [format "%-10s %12s %12s %12s %12s" $scene $setup_before $setup_after $hold_before $hold_after]
}
puts $file ""
puts $file "cells added             $added"
puts $file "cells removed           $removed"
puts $file "cells resized or moved  $changed"
puts $file "pins moved              [llength $moved_pins]"
puts $file "nets routed anew        [dict size $touched]"
puts $file "router markers          $markers"
puts $file "ends failing            $failing\n"
puts $file "Moved pins: lane, pin, old net, new net"
foreach row $moved_pins {
  puts $file [join $row "  "]
}
close $file

if {$failing || $markers > 0 || $added > 0 || $removed > 0 || $changed > 0} {
  file rename -force $results/8_eco.odb $results/8_eco_unclosed.odb
  error "ECO 3 left $failing failing ends, $markers router markers, $added cells added, $removed removed\
    and $changed resized or moved, see $report"
}
