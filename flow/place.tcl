source [file join [file dirname [info script]] load.tcl]

open_stage 3_scan_swap
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set lanes $::env(LANES)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
source $results/tiles.tcl

# LANE OWNERS
# Only registers and clock gates keep their names. Every other cell joins the owner
# that all its named neighbours share, found wave by wave outward from the named cells.
# Nets of high fanout (clock, reset, enables) would join everything and are not followed.
proc owner_of_name {name} {
  if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.u_lane\.} $name -> lane]} {
    return $lane
  }
  if {[string match "u_shared*" $name] || [regexp {^gen_lane\\?\[\d+\\?\]\.(u_lane_gate|lane_gate_enable)} $name]} {
    return shared
  }
  return ""
}
proc local_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $::owner_fanout} continue
    lappend nets $net
  }
  return $nets
}
proc free_cell {inst} {
  expr {![[$inst getMaster] isBlock] && ![$inst isFixed]}
}

array set owner {}
set wave {}
foreach inst [$block getInsts] {
  set name [owner_of_name [$inst getName]]
  if {$name ne "" && [free_cell $inst]} {
    set owner($inst) $name
    lappend wave $inst
  }
}
while {[llength $wave]} {
  array unset candidate
  foreach inst $wave {
    foreach net [local_nets $inst] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {![info exists owner($other)] && [free_cell $other]} {
          set candidate($other) 1
        }
      }
    }
  }
  set found {}
  foreach inst [array names candidate] {
    set seen {}
    foreach net [local_nets $inst] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[info exists owner($other)]} {
          lappend seen $owner($other)
        }
      }
    }
    set seen [lsort -unique $seen]
    if {[llength $seen] == 1} {
      lappend found $inst $seen
    }
  }
  set wave {}
  foreach {inst name} $found {
    set owner($inst) $name
    lappend wave $inst
  }
}

# LANE REGIONS
# Each lane's cells stay in its own tile, less a channel along the tile's edges that
# is left to the clock trunks and to the buffers of the tree and of repair.
proc to_dbu {value} {
  expr {round($value * $::dbu)}
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set tile [expr {$lane + 1}]
  set x [expr {$core_margin + ($tile % $tile_columns) * $tile_width}]
  set y [expr {$core_margin + ($tile / $tile_columns) * $tile_height}]
  set region [odb::dbRegion_create $block lane_$lane]
  odb::dbBox_create $region [to_dbu [expr {$x + $lane_channel}]] [to_dbu [expr {$y + $lane_channel}]] \
    [to_dbu [expr {$x + $tile_width - $lane_channel}]] [to_dbu [expr {$y + $tile_height - $lane_channel}]]
  set lane_group($lane) [odb::dbGroup_create $region lane_$lane]
}
array set owned {}
foreach inst [array names owner] {
  set name $owner($inst)
  incr owned($name)
  if {$name ne "shared" && [$inst getGroup] eq "NULL"} {
    $lane_group($name) addInst $inst
  }
}
set owners_report [open $results/reports/lane_owners.txt w]
puts $owners_report "owner   cells"
foreach name [lsort -dictionary [array names owned]] {
  puts $owners_report [format "%-6s %6d" $name $owned($name)]
}
puts $owners_report [format "%-6s %6d" none [expr {[llength [$block getInsts]] - [array size owner]}]]
close $owners_report

# FIRST PLACEMENT
global_placement -density $place_density

# CLOCK DOMAINS
# Each flop is traced up its clock net, through gates and buffers, to the clock port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# SAFE CHAIN ENDS
# A chain must not end on the first stage of a synchronizer. A flop whose data cone,
# a few gates deep, holds only flops of its own clock and no port is certainly none.
proc fanin_is_local {inst domain} {
  set frontier [list [$inst findITerm D]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} {
        return 0
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[string match SDFH* [[$source getMaster] getName]]} {
        if {[clock_source [$source findITerm CLK]] ne $domain} {
          return 0
        }
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  return 1
}

# CHAIN MEMBERS
for {set chain 0} {$chain < 2 * $lanes + 2} {incr chain} {
  set members($chain) {}
}
set shared_chain [expr {2 * $lanes}]
set apb_chain [expr {2 * $lanes + 1}]
set lane_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_source [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set entry [list $inst $domain $x $y]
  if {$domain eq "apb_pclk"} {
    lappend members($apb_chain) $entry
  } elseif {$domain ne "clk"} {
    error "flop [$inst getName] is clocked from '$domain'"
  } elseif {[regexp {^gen_lane\\?\[(\d+)\\?\]\.u_lane\.} [$inst getName] -> lane]} {
    lappend members([expr {2 * $lane}]) $entry
  } else {
    lappend members($shared_chain) $entry
  }
}

# ORDER
# A serpentine over stripes of the placement keeps the links short. A lane's flops
# form one serpentine, cut in two: the lower half is chain 2l, the upper 2l+1.
proc serpentine {entries} {
  set stripe [expr {round($::scan_stripe * $::dbu)}]
  set keyed {}
  foreach entry $entries {
    lassign $entry inst domain x y
    set row [expr {$y / $stripe}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $entry]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}
# SYNCHRONIZERS
# A synchronizer's first stage shifts straight into its own second stage, so
# that it neither ends a chain nor feeds a flop of other logic in shift.
proc base_name {inst} {
  regsub {\$[^.]*$} [$inst getName] "" base
  return $base
}
proc pair_stages {entries} {
  foreach entry $entries {
    set by_name([base_name [lindex $entry 0]]) $entry
  }
  array set second_of {}
  array set is_second {}
  foreach entry $entries {
    set base [base_name [lindex $entry 0]]
    if {[regexp {^(.*)\.stage(\\?\[\d+\\?\])?$} $base -> prefix index]
        && [info exists by_name($prefix.q$index)]} {
      set second_of($base) $by_name($prefix.q$index)
      set is_second($prefix.q$index) 1
    }
  }
  set paired {}
  foreach entry $entries {
    set base [base_name [lindex $entry 0]]
    if {[info exists is_second($base)]} continue
    lappend paired $entry
    if {[info exists second_of($base)]} {
      lappend paired $second_of($base)
    }
  }
  return $paired
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  set ordered [pair_stages [serpentine $members([expr {2 * $lane}])]]
  set half [expr {[llength $ordered] / 2}]
  if {[regexp {\.stage(\\?\[\d+\\?\])?$} [base_name [lindex $ordered $half-1 0]]]} {
    incr half
  }
  set members([expr {2 * $lane}]) [lrange $ordered 0 [expr {$half - 1}]]
  set members([expr {2 * $lane + 1}]) [lrange $ordered $half end]
}
foreach chain [list $shared_chain $apb_chain] {
  set members($chain) [pair_stages [serpentine $members($chain)]]
}

# STITCH
# SDFH has only QN, so every link inverts. A chain of odd length gets one inverter
# at its end, and the scan output then repeats the scan input as shifted in.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${name}_net"]
    $bterm connect $net
  }
  return $net
}
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}
# The RTL's tie-offs of the scan outputs go with their old nets
proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
}
proc drive_port {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dangling $old
  }
  $bterm connect $net
}

set inverter [[ord::get_db] findMaster $scan_inverter]
set summary [open $results/reports/scan_chains.txt w]
puts $summary [format "%-6s %-9s %6s %8s  %s" chain clock flops inverted "last flop"]
for {set chain 0} {$chain < 2 * $lanes + 2} {incr chain} {
  set entries $members($chain)
  if {![llength $entries]} {
    error "scan chain $chain has no flops"
  }
  set domain [lindex $entries 0 1]

  set last_safe ""
  for {set index [expr {[llength $entries] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $entries $index 0]
    if {![regexp {\.(stage|q)(\\?\[\d+\\?\])?$} [base_name $inst]] && [fanin_is_local $inst $domain]} {
      set last_safe $index
      break
    }
  }
  if {$last_safe eq ""} {
    error "scan chain $chain has no flop that may end it"
  }
  set entries [concat [lreplace $entries $last_safe $last_safe] [list [lindex $entries $last_safe]]]

  set previous [port_net "$scan_in_port\[$chain\]"]
  foreach entry $entries {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] "[$inst getName]_scan_q"]
  }
  set inverted 0
  if {[llength $entries] % 2} {
    set last [lindex $entries end 0]
    set flip [odb::dbInst_create $block $inverter "scan_out_invert_$chain"]
    [$flip findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_invert_$chain"]
    [$flip findITerm Y] connect $previous
    $flip setLocation {*}[$last getLocation]
    $flip setPlacementStatus PLACED
    set inverted 1
  }
  drive_port "$scan_out_port\[$chain\]" $previous
  puts $summary [format "%-6d %-9s %6d %8d  %s" $chain $domain [llength $entries] $inverted [[lindex $entries end 0] getName]]
}
close $summary
global_connect

# SECOND PLACEMENT
global_placement -timing_driven -incremental -density $place_density

# RELEASE REGIONS
# The regions have placed the lanes and the shared logic. Repair gives a new buffer its
# driver's group, so a buffer for a net that leaves a tile stayed in the tile and drove
# the rest of the die on its own; from here on every cell may go where it is needed.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# REPAIR
# Every port that switches gets a buffer of its own. Without it, seven inputs met logic
# straight from the pin (apb_psel, apb_penable, apb_presetn, lane_valid[2] and others).
buffer_ports -inputs -outputs
# Inputs under case analysis are passed over (test_bist_en, test_mode) and get theirs
# here. Later repair took out or remapped those that were free to change.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk apb_pclk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} continue
  insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
    -buffer_name port_input -net_name port_input
}
set_dont_touch [get_cells port_input*]
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
report_worst_slack -max > $results/reports/place_repair_design.txt
report_tns >> $results/reports/place_repair_design.txt

# Setup repair with ideal clocks, so that long wires across the die are buffered
# for time and not only for slew before the tree is built
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_design_area
report_cell_usage > $results/reports/place_cells.txt
report_worst_slack -max > $results/reports/place_timing.txt
report_tns >> $results/reports/place_timing.txt
report_checks -path_delay max -group_path_count 20 -format end >> $results/reports/place_timing.txt
report_checks -path_delay max -group_path_count 3 -format full -fields {fanout cap slew} \
  >> $results/reports/place_timing.txt
# LANE TILES
array set inside {}
array set total {}
foreach inst [$block getInsts] {
  if {![regexp {^gen_lane\\?\[(\d+)\\?\]\.u_lane\.} [$inst getName] -> lane]} continue
  lassign [$inst getLocation] x y
  set tile [expr {$lane + 1}]
  set column [expr {int(($x / double($dbu) - $core_margin) / $tile_width)}]
  set row [expr {int(($y / double($dbu) - $core_margin) / $tile_height)}]
  incr total($lane)
  if {$row * $tile_columns + $column == $tile} {
    incr inside($lane)
  }
}
set tiles_report [open $results/reports/lane_tiles.txt w]
puts $tiles_report "lane  cells  in own tile"
for {set lane 0} {$lane < $lanes} {incr lane} {
  set count [expr {[info exists inside($lane)] ? $inside($lane) : 0}]
  puts $tiles_report [format "%4d %6d %10.1f%%" $lane $total($lane) [expr {100.0 * $count / $total($lane)}]]
}
close $tiles_report

report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/place_drv.txt

save_stage 4_place
write_def $results/4_place.def
write_verilog $results/4_place.v
