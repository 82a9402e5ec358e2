source [file join [file dirname [info script]] closing.tcl]

# ECO 2: CONTROL MENDS IN THE METAL LAYERS
# Base B's routed database is copied to start.odb and changed by its spare cells and wires
# alone, so every cell stays as it is, where it is, fill included.
# - Both reset synchronizers assert their reset from the edge at which the second stage first
#   shows the pin low, one cycle ahead of the stretch.
# - The APB side keeps busy through a core reset, and a command whose request toggle the reset
#   notification cleared is offered again once the core has left reset.
# - STATUS takes bist_done and bist_fail from the register that is written with the fail map.
set report $results/reports/eco2.txt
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

proc worst_slack_of {scene side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [format %.1f $worst]
}

proc scene_figures {} {
  set figures [dict create]
  foreach scene $::scenes {
    dict set figures $scene [list [worst_slack_of $scene max] [worst_slack_of $scene min]]
  }
  return $figures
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

# Master, place and orientation of every cell, fill too
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Worst setup and hold slack at the pins that the change drives
proc pin_slacks {pins} {
  set rows {}
  foreach pin $pins {
    set row {}
    foreach {scene side} {SS max bist_SS max FF min} {
      set path [find_timing_paths -through $pin -path_delay $side -scenes $scene]
      lappend row [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "-"}]
    }
    lappend rows [list $pin $row]
  }
  return $rows
}

# TIMING OF BASE B
open_scenes start
extract_wires start
set figures_before [scene_figures]
set states_before [cell_states]

# NETLIST WALKS
set block [ord::get_db_block]
set repeater {^BUFx|^HB\dx}
set sequential {^(SDF|DFF|ICG|fakeram)}

# Names as the netlist prints them, without the DEF's escapes before brackets
proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc input_iterms {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[plain_name $net] has no driving cell"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[plain_name $inst]/$pin is not connected"
  }
  return $net
}

proc base_master {inst} {
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""
}

# The one register whose name matches, and the net on its output
proc register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp "^$pattern\\$" [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc register_output {pattern} {
  pin_net [register $pattern] QN
}

# A repeater that the flow put on a net passes the same value, so a net is followed through them
proc net_and_repeats {net} {
  set nets [list $net]
  foreach iterm [input_iterms $net] {
    set inst [$iterm getInst]
    if {[regexp $::repeater [base_master $inst]]} {
      lappend nets {*}[net_and_repeats [[output_iterm $inst] getNet]]
    }
  }
  return $nets
}

# Logic loads of a net and its repeats, scan inputs left out
proc logic_loads {net} {
  set loads {}
  foreach part [net_and_repeats $net] {
    foreach iterm [input_iterms $part] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" || [regexp $::repeater [base_master $inst]]} continue
      lappend loads $iterm
    }
  }
  return $loads
}

# The one logic load of a net on a cell of the given kind, and that cell
proc load_on {net kind} {
  set found {}
  foreach iterm [logic_loads $net] {
    if {[base_master [$iterm getInst]] eq $kind} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "[plain_name $net] has [llength $found] loads on $kind"
  }
  return [lindex $found 0]
}

proc expect_master {inst kinds} {
  if {[base_master $inst] ni $kinds} {
    error "[plain_name $inst] is [base_master $inst], not [join $kinds { or }]"
  }
}

# Register and port inputs that a net reaches through logic
proc cone_ends {net} {
  set ends {}
  set front [list $net]
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        lappend ends port/[$bterm getName]
      }
      foreach iterm [input_iterms $net] {
        set inst [$iterm getInst]
        if {[regexp $::sequential [[$inst getMaster] getName]]} {
          lappend ends [plain_name $inst]/[[$iterm getMTerm] getName]
        } elseif {![dict exists $seen [$inst getName]]} {
          dict set seen [$inst getName] 1
          lappend next [[output_iterm $inst] getNet]
        }
      }
    }
    set front $next
  }
  return $ends
}

# SPARE CELLS
# A spare is taken from the nearest group that still has one of its kind, measured from the
# pins that it will join. Its inputs leave the group's tie and its output gets a net of its own.
set db [ord::get_db]
set dbu [$block getDefUnits]
set used {}
set touched [dict create]
set driven_pins {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc centre_of {nets} {
  set x 0
  set y 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
      incr count
    }
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

proc free_spare {kind x y} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_\\d+_${kind}_\\d+\$" [$inst getName]] || $inst in $::used} continue
    if {[[output_iterm $inst] getNet] ne "NULL"} continue
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $kind"
  }
  return $best
}

# A spare gate of KIND with its inputs on the nets given pin by pin, taken near the centre of
# those nets' pins or near the cell NEAR; returns its output net
proc spare_gate {kind name inputs {near ""}} {
  set nets [dict values $inputs]
  if {$near eq ""} {
    lassign [centre_of $nets] x y
  } else {
    lassign [$near getLocation] x y
  }
  set inst [free_spare $kind $x $y]
  lappend ::used $inst
  # Spares and their ties carry dont_touch, which the change lifts from this cell alone
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $inputs $pin]} {
      error "$kind has an input $pin that $name does not name"
    }
    set tie [$iterm getNet]
    touch $tie
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect [dict get $inputs $pin]
  }
  foreach net $nets {
    touch $net
  }
  set output [odb::dbNet_create $::block eco2_$name]
  $output setSigType SIGNAL
  [output_iterm $inst] connect $output
  touch $output
  puts "$name: [$inst getName] ($kind) at [expr {[lindex [$inst getLocation] 0] / double($::dbu)}]\
    [expr {[lindex [$inst getLocation] 1] / double($::dbu)}] um"
  return $output
}

# A load pin moved to another net
proc move_pin {iterm net} {
  touch [$iterm getNet]
  touch $net
  $iterm disconnect
  $iterm connect $net
  lappend ::driven_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
}

global_route -start_incremental

# STATUS
# bist_done and bist_fail take the register that is written in the same edge as the fail
# map's copy, in place of the synchronized done that comes one edge before it. Only the loads
# whose logic ends at the read data move; the capture and its clock gate keep the early one.
set done_sync [register_output {u_shared\.u_bist_done_sync\.q}]
set done_seen [register_output {u_shared\.u_apb_regs\.bist_done_seen}]
set read_loads 0
foreach iterm [logic_loads $done_sync] {
  set ends [cone_ends [[output_iterm [$iterm getInst]] getNet]]
  set read [llength [lsearch -all $ends {u_shared.u_apb_regs.apb_prdata*/D}]]
  if {$read == 0} continue
  if {$read < [llength $ends]} {
    error "[plain_name [$iterm getInst]] feeds the read data and [expr {[llength $ends] - $read}] other ends"
  }
  move_pin $iterm $done_seen
  incr read_loads
}
if {$read_loads == 0} {
  error "no load of the synchronized BIST done reaches the read data"
}

# RESET SYNCHRONIZERS
# The stretched reset rst_q reaches its logic only as the complement on its register's
# output, combined there with test_mode. That load takes the complement of (rst_q or not
# reset_n_sync) instead: a NOR of the inverted rst_q and the second stage's output, which is
# the complement of reset_n_sync. The NOR sits beside the load.
foreach unit {core apb} {
  set prefix u_shared\\.u_${unit}_reset_sync
  set stretched [register_output $prefix\\.rst_q]
  set sync_low [register_output $prefix\\.u_sync\\.q]
  set loads [logic_loads $stretched]
  if {[llength $loads] != 1} {
    error "$unit reset: rst_q drives [llength $loads] gates"
  }
  set load [lindex $loads 0]
  set stretched_high [spare_gate INVx2 ${unit}_rst_q [list A $stretched]]
  set early_low [spare_gate NOR2x1 ${unit}_reset_early [list A $stretched_high B $sync_low] [$load getInst]]
  move_pin $load $early_low
}

# BUSY
# busy's next state is AO32(A1 A2 A3, B1 B2): A1 no acknowledge edge, A2 = A3 the AND of no
# core reset flag, link up and busy, B1 link up and B2 the issue. A core reset flag now only
# stops the acknowledge edge from completing, so A1 becomes NAND(acknowledge edge, no core
# reset flag) and A2 and A3 take link up and busy alone.
set busy_register [register {u_shared\.u_apb_regs\.busy}]
set busy_low [pin_net $busy_register QN]
set busy_next [driver_of [pin_net $busy_register D]]
expect_master $busy_next {AO32x1 AO32x2}
set acknowledge_equal [pin_net $busy_next A1]
set held [pin_net $busy_next A2]
set link_up [pin_net $busy_next B1]
set issue [pin_net $busy_next B2]
if {[pin_net $busy_next A3] ne $held} {
  error "busy: A2 and A3 of [plain_name $busy_next] differ"
}
set held_gate [driver_of $held]
expect_master $held_gate {AND3x1 AND3x2 AND3x4}
set no_core_reset ""
set busy_high ""
foreach pin {A B C} {
  set net [pin_net $held_gate $pin]
  if {$net eq $link_up} continue
  set source [driver_of $net]
  if {[regexp {^INVx} [base_master $source]] && [pin_net $source A] eq $busy_low} {
    set busy_high $net
  } else {
    set no_core_reset $net
  }
}
set flags [driver_of $no_core_reset]
expect_master $flags {AND2x2 AND2x4 AND2x6}
set flag_sources [list [pin_net $flags A] [pin_net $flags B]]
if {[lsort $flag_sources] ne [lsort [list [register_output {u_shared\.u_apb_regs\.core_reset_held_seen}] \
      [register_output {u_shared\.u_core_reset_held_sync\.q}]]]} {
  error "busy: [plain_name $flags] is not the AND of both core reset flags"
}
set edge_inverter [driver_of $acknowledge_equal]
expect_master $edge_inverter {INVx1 INVx2 INVx3}
set acknowledge_edge [pin_net $edge_inverter A]

set completes [spare_gate NAND2x1 busy_kept [list A $acknowledge_edge B $no_core_reset]]
move_pin [$busy_next findITerm A1] $completes
move_pin [$busy_next findITerm A2] $link_up
move_pin [$busy_next findITerm A3] $busy_high

# REQUEST TOGGLE
# The toggle's next state is AND3(no APB clear, no core reset flag, XNOR(its complement, issue)).
# The XNOR takes issue or reissue, where reissue is busy, link up and no core reset flag (the
# AND3 above, which busy no longer reads) with no acknowledge edge and both toggles equal.
set toggle_register [register {u_shared\.u_apb_regs\.request_toggle}]
set toggle_low [pin_net $toggle_register QN]
set toggle_next [driver_of [pin_net $toggle_register D]]
expect_master $toggle_next {AND3x1 AND3x2 AND3x4}
set flip ""
foreach pin {A B C} {
  set source [driver_of [pin_net $toggle_next $pin]]
  if {[regexp {^XNOR2x} [base_master $source]]} {
    set flip $source
  }
}
if {$flip eq ""} {
  error "request toggle: no XNOR before [plain_name $toggle_next]"
}
if {[pin_net $flip A] ne $toggle_low || [pin_net $flip B] ne $issue} {
  error "request toggle: [plain_name $flip] does not take the toggle and the issue"
}
set acknowledge_low [register_output {u_shared\.u_acknowledge_sync\.q}]

set toggles_differ [spare_gate XOR2x1 toggles_differ [list A $toggle_low B $acknowledge_low]]
set waiting_low [spare_gate NAND2x1 command_waiting [list A $held B $acknowledge_equal]]
set reissue [spare_gate NOR2x1 reissue [list A $waiting_low B $toggles_differ]]
set offer_low [spare_gate NOR2x1 offer_low [list A $issue B $reissue]]
set offer [spare_gate INVx2 offer [list A $offer_low]]
move_pin [$flip findITerm B] $offer

# ROUTE
# Only the nets that the change touched are routed anew: the moved pins' old and new nets,
# the spares' outputs and the ties that they left.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $results/reports/congestion_eco2.rpt
detailed_route -output_drc $results/reports/eco2_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_time_limit $route_time_limit
global_connect
save_stage 8_eco

extract_wires 8_eco

# RESET TAPS
# The core reset now starts from the synchronizer's second stage, a slower flop than rst_q's,
# and a gate later. Repair built its tree as chains of inverters and buffers, and one chain runs
# from the shared tile to the middle of the die and back before it resets registers beside the
# shared tile. An end that misses moves the input of one cell of its chain, or of the first
# gate after it, to an earlier node of the same polarity whose driver lies no farther from that
# cell than its present one: the one that saves the most delay. Every node carries the same
# reset and no wire grows, so only the timing changes. Ends that do not miss are left alone,
# since each tap loads a node that drives the rest of the tree. Two rounds are made, each
# routed and extracted again.
proc chain_cell {pin} {
  regexp {^(INV|BUF|HB\d)x} [get_property [$pin instance] ref_name]
}

proc inverting_cell {pin} {
  string match INV* [get_property [$pin instance] ref_name]
}

proc odb_iterm {pin} {
  set inst [$::block findInst [get_full_name [$pin instance]]]
  $inst findITerm [get_property $pin lib_pin_name]
}

proc pin_distance {from to} {
  lassign [[[odb_iterm $from] getInst] getLocation] from_x from_y
  lassign [[[odb_iterm $to] getInst] getLocation] to_x to_y
  expr {abs($from_x - $to_x) + abs($from_y - $to_y)}
}

# The best tap on a path: {input pin, driver pin of its new net, delay saved in ps}, or nothing
proc best_tap {end} {
  # The data part of the path, from the launching register's output on, as output and input pins
  set pins {}
  set launched 0
  foreach pin [lreverse [[$end path] pins]] {
    if {$launched} {
      lappend pins $pin
    } elseif {[get_property $pin is_register_clock]} {
      set launched 1
    }
  }
  # Drivers along the path and the input pin that each one drives
  set drivers {}
  set inputs {}
  foreach pin $pins {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    } else {
      lappend inputs $pin
    }
  }
  set best {}
  set best_gain 0
  for {set present 1} {$present < [llength $drivers]} {incr present} {
    set input [lindex $inputs $present]
    if {$input eq "" || ![chain_cell [lindex $drivers $present]] && ![chain_cell [lindex $drivers $present-1]]} continue
    set inversions 0
    set present_distance [pin_distance [lindex $drivers $present] $input]
    for {set earlier [expr {$present - 1}]} {$earlier >= 0} {incr earlier -1} {
      set between [lindex $drivers $earlier+1]
      if {![chain_cell $between]} break
      if {[inverting_cell $between]} {
        incr inversions
      }
      if {$inversions % 2} continue
      set node [lindex $drivers $earlier]
      if {[pin_distance $node $input] > $present_distance} continue
      set gain [expr {[get_property [lindex $drivers $present] arrival_max_rise] - [get_property $node arrival_max_rise]}]
      if {$gain > $best_gain} {
        set best [list $input $node $gain]
        set best_gain $gain
      }
    }
  }
  return $best
}

set taps {}
for {set round 0} {$round < 2} {incr round} {
  set moved_now 0
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set tap [best_tap $end]
    if {![llength $tap]} continue
    lassign $tap input node gain
    set input_iterm [odb_iterm $input]
    set node_net [[odb_iterm $node] getNet]
    if {[$input_iterm getNet] eq $node_net} continue
    lappend taps [list [get_full_name $input] [[$input_iterm getNet] getName] [$node_net getName] \
      [format %.1f [expr {[$end slack] * 1e12}]] [format %.1f $gain]]
    move_pin $input_iterm $node_net
    incr moved_now
  }
  if {$moved_now == 0} break
  global_route -start_incremental
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/reports/eco2_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_time_limit $route_time_limit
  global_connect
  save_stage 8_eco
  extract_wires 8_eco
}

# CLOSING
# No cell can change, so a miss on extracted wires stops the stage.
set failing [failing_ends]

# REPORT
set figures_after [scene_figures]
set states_after [cell_states]
set slacks [pin_slacks $driven_pins]
set new_cells 0
set removed 0
set changed_master 0
set moved 0
dict for {name state} $states_before {
  if {![dict exists $states_after $name]} {
    incr removed
    continue
  }
  set after [dict get $states_after $name]
  if {[lindex $state 0] ne [lindex $after 0]} {
    incr changed_master
  }
  if {[lrange $state 1 end] ne [lrange $after 1 end]} {
    incr moved
  }
}
dict for {name state} $states_after {
  if {![dict exists $states_before $name]} {
    incr new_cells
  }
}
set channel [open $results/reports/eco2_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel

set file [open $report w]
puts $file "ECO 2 on base B's routed layout (start.odb)\n"
puts $file [format "%-10s %12s %12s %12s %12s" scene "setup before" "setup after" "hold before" "hold after"]
foreach scene $scenes {
  lassign [dict get $figures_before $scene] setup_before hold_before
  lassign [dict get $figures_after $scene] setup_after hold_after
  puts $file [format "%-10s %12s %12s %12s %12s" $scene $setup_before $setup_after $hold_before $hold_after]
}
puts $file ""
puts $file "cells added             $new_cells"
puts $file "cells removed           $removed"
puts $file "cells resized           $changed_master"
puts $file "cells moved             $moved"
puts $file "spare cells used        [llength $used]"
puts $file "pins moved              [llength $driven_pins]"
puts $file "reset taps moved        [llength $taps]"
puts $file "nets routed anew        [dict size $touched]"
puts $file "router markers          $markers"
puts $file "ends failing            [llength $failing]\n"
puts $file "Spare cells used"
foreach inst $used {
  puts $file [format "%-24s %-20s %8.3f %8.3f  %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}] \
    [[[output_iterm $inst] getNet] getName]]
}
puts $file "\nMoved pins, slack in ps after the change: setup func SS, setup bist SS, hold func FF"
foreach row $slacks {
  puts $file [format "%-56s %s" [lindex $row 0] [join [lindex $row 1] " "]]
}
puts $file "\nReset taps moved: pin, old net, new net, slack before and delay saved in ps"
foreach tap $taps {
  puts $file [join $tap "  "]
}
puts $file "\nNets routed anew"
puts $file [join [lsort [dict keys $touched]] \n]
close $file

if {[llength $failing] || $markers > 0 || $removed > 0 || $moved > 0 || $new_cells > 0 || $changed_master > 0} {
  file rename -force $results/8_eco.odb $results/8_eco_unclosed.odb
  error "ECO 2 left [llength $failing] failing ends, $markers router markers, $new_cells added, $removed removed,\
    $changed_master resized and $moved moved cells, see $report"
}
