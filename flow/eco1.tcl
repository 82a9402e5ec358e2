source [file join [file dirname [info script]] closing.tcl]

# ECO 1: NO BANK ACCESS IN SCAN SHIFT
# The released layout is copied to start.odb and changed by added cells alone. In each lane
# the TAG stage's reset copy is held active while test_scan_en is high, and the memory test
# engine's access and write outputs are held low, so no bank pin can rise while the chains
# shift. Both sources are flip-flops far off the late lookup paths into the banks.
set report $results/reports/eco1.txt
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

# Setup slack of every bank enable pin at SS in func and bist, and hold at FF
proc bank_pin_slacks {} {
  set slacks [dict create]
  foreach pin [get_pins -hierarchical {*u_bank_?/ce_in *u_bank_?/we_in}] {
    set row {}
    foreach {scene side} {SS max bist_SS max FF min} {
      set path [find_timing_paths -to $pin -path_delay $side -scenes $scene]
      lappend row [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "-"}]
    }
    dict set slacks [get_full_name $pin] $row
  }
  return $slacks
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

# Master, place and orientation of every cell but fill
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# TIMING OF THE RELEASED LAYOUT
open_scenes start
extract_wires start
set figures_before [scene_figures]
set pins_before [bank_pin_slacks]
set states_before [cell_states]

# NETLIST WALKS
set block [ord::get_db_block]
set repeater {^(BUF|INV|HB\d)x}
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

# A net carries a scan link if a scan input or a port lies behind it, through repeaters only
proc carries_chain {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [input_iterms $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
    if {[regexp $::repeater [[$inst getMaster] getName]] && [carries_chain [[output_iterm $inst] getNet]]} {
      return 1
    }
  }
  return 0
}

# Register, macro and port inputs that a net reaches through logic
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

# How many of a net's ends are bank enables, and how many ends it has
proc bank_share {net bank_ends} {
  set ends [cone_ends $net]
  set inside 0
  foreach end $ends {
    if {$end in $bank_ends} {
      incr inside
    }
  }
  list $inside [llength $ends]
}

# The loads of a source net that the change must reach. Scan links stay on the source. With
# bank_only, so do loads whose logic ends only at other registers. A repeater that carries a
# scan link, or feeds both kinds of ends, has its own loads split the same way. Each entry is
# a net, the value that net must take in shift, and the loads to move.
proc split_loads {net shift_value bank_only bank_ends} {
  set entries {}
  set moved {}
  foreach iterm [input_iterms $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    if {[regexp $::sequential $master]} {
      set share [list [expr {"[plain_name $inst]/[[$iterm getMTerm] getName]" in $bank_ends}] 1]
    } else {
      set share [bank_share [[output_iterm $inst] getNet] $bank_ends]
    }
    lassign $share inside total
    if {[regexp $::repeater $master]} {
      set out [[output_iterm $inst] getNet]
      if {[carries_chain $out] || ($bank_only && $inside > 0 && $inside < $total)} {
        set value [expr {[string match INV* $master] ? !$shift_value : $shift_value}]
        lappend entries {*}[split_loads $out $value $bank_only $bank_ends]
        continue
      }
    }
    if {$bank_only && $inside == 0} continue
    if {$bank_only && $inside < $total} {
      error "[plain_name $inst] on [plain_name $net] feeds bank enables and other ends"
    }
    lappend moved $iterm
  }
  if {[llength $moved]} {
    lappend entries [list $net $shift_value $moved]
  }
  return $entries
}

# SCAN ENABLE TREE
# Nets that carry test_scan_en itself, from the port through its buffers
set shift_nets {}
set front [list [[$block findBTerm test_scan_en] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    lappend shift_nets $net
    foreach iterm [input_iterms $net] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB\d)x} [[$inst getMaster] getName]]} {
        lappend next [[output_iterm $inst] getNet]
      }
    }
  }
  set front $next
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc nearest_shift_net {x y} {
  set best ""
  foreach net $::shift_nets {
    lassign [driver_place $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# ADDED CELLS
set db [ord::get_db]
set gate_masters {0 AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R}
set inverter_master INVx1_ASAP7_75t_R
set added {}
set touched [dict create]

proc add_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot add $name ($master)"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  dict set ::touched $name $net
  return $net
}

remove_fillers
global_route -start_incremental

set lanes 0
foreach inst [$block getInsts] {
  if {[regexp {^gen_lane\[(\d+)\]\.u_lane\.rst_unit\[1\]\$} [plain_name $inst] -> lane]} {
    incr lanes
  }
}
if {$lanes == 0} {
  error "no lane reset copies found"
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  set prefix "gen_lane\\\[$lane\\\]\\.u_lane\\."
  set bank_ends {}
  foreach bank {a b} {
    lappend bank_ends gen_lane\[$lane\].u_lane.u_mem.u_bank_$bank/ce_in \
      gen_lane\[$lane\].u_lane.u_mem.u_bank_$bank/we_in \
      gen_lane\[$lane\].u_lane.u_mem.u_bank_${bank}_gate.u_cell/ENA
  }

  # Source flops: the TAG reset copy held high, the test engine's access and write held low
  set entries {}
  foreach {pattern name shift_value bank_only} {
    {rst_unit\[1\]\$} tag_reset 1 0
    {u_mem\.u_bist\.mem_access\$} bist_access 0 1
    {u_mem\.u_bist\.mem_write\$} bist_write 0 1
  } {
    set found {}
    foreach inst [$block getInsts] {
      if {[regexp "^$prefix$pattern" [plain_name $inst]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "lane $lane: [llength $found] flops match $pattern"
    }
    set source [[[lindex $found 0] findITerm QN] getNet]
    # QN holds the complement, so the value that the net must take in shift is inverted
    foreach entry [split_loads $source [expr {!$shift_value}] $bank_only $bank_ends] {
      lappend entries [list $name {*}$entry]
    }
  }

  set shift_off ""
  set count 0
  foreach entry $entries {
    lassign $entry name net value loads
    lassign [centre $loads] x y
    set control [nearest_shift_net $x $y]
    if {$value == 0} {
      # An AND gate takes the complement of test_scan_en, made once a lane beside its first gate
      if {$shift_off eq ""} {
        set inverter [add_cell $inverter_master eco1_lane${lane}_shift_inverter $x $y]
        set shift_off [add_net eco1_lane${lane}_shift_off]
        [$inverter findITerm A] connect $control
        [$inverter findITerm Y] connect $shift_off
        dict set touched [$control getName] $control
      }
      set control $shift_off
    }
    set gate [add_cell [dict get $gate_masters $value] eco1_lane${lane}_${name}_gate$count $x $y]
    set held [add_net eco1_lane${lane}_${name}_held$count]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $held
    }
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $control
    [$gate findITerm Y] connect $held
    dict set touched [$net getName] $net
    dict set touched [$control getName] $control
    puts "lane $lane: [$gate getName] ([dict get $gate_masters $value]) on [$net getName], [llength $loads] loads"
    incr count
  }
}

# PLACEMENT
# Every start cell is locked, so the legalizer moves only the added ones.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {$inst ni $added} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}

# ROUTE
# Only the nets that the added cells touch are routed anew.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $results/reports/congestion_eco1.rpt
detailed_route -output_drc $results/reports/eco1_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_time_limit $route_time_limit
global_connect
save_stage 8_eco

# CLOSING
# Timed on extracted wires in every scene. A miss on a path through an added cell sizes that
# cell up in place and routes its nets again; no other cell is changed, and hold is padded
# only where a miss is reported.
extract_wires 8_eco
set failing [failing_ends]
set resized 0
if {[llength $failing]} {
  set stronger {AND2x2 AND2x6 OR2x2 OR2x6 INVx1 INVx3}
  foreach inst $added {
    set master [[$inst getMaster] getName]
    regexp {^(\w+)_ASAP7} $master -> base
    set slack [get_property [get_pins [$inst getName]/Y] slack_max]
    if {$slack < 0 && [dict exists $stronger $base]} {
      replace_cell [$inst getName] [string map [list $base [dict get $stronger $base]] $master]
      incr resized
    }
  }
  if {$resized == 0} {
    error "[llength $failing] ends miss on paths through no added cell: [lrange $failing 0 9]"
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/reports/eco1_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_time_limit $route_time_limit
  global_connect
  save_stage 8_eco
  extract_wires 8_eco
  set failing [failing_ends]
}

# REPORT
set figures_after [scene_figures]
set pins_after [bank_pin_slacks]
set states_after [cell_states]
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
set channel [open $results/reports/eco1_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel

set file [open $report w]
puts $file "ECO 1 on the released layout (start.odb)\n"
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
puts $file "added cells resized     $resized"
puts $file "nets routed anew        [dict size $touched]"
puts $file "router markers          $markers"
puts $file "ends failing            [llength $failing]\n"
puts $file "Bank enable pins, slack in ps: setup func SS, setup bist SS, hold func FF"
puts $file [format "%-46s %20s %20s" pin before after]
dict for {pin row} $pins_before {
  puts $file [format "%-46s %20s %20s" $pin [join $row " "] [join [dict get $pins_after $pin] " "]]
}
puts $file "\nAdded cells"
foreach inst $added {
  puts $file [format "%-34s %-22s %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
}
puts $file "\nNets routed anew"
puts $file [join [lsort [dict keys $touched]] \n]
close $file

if {[llength $failing] || $markers > 0 || $removed > 0 || $moved > 0} {
  file rename -force $results/8_eco.odb $results/8_eco_unclosed.odb
  error "ECO 1 left [llength $failing] failing ends, $markers router markers, $removed removed and $moved moved cells, see $report"
}
