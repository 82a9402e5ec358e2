# SLVT SWAP
# Cells on the worst path of each end below the target take their SLVT twin, which has the
# same footprint and pins, so placement and wiring stay as they are. Round by round, until
# no end is below the target or no cell is left to swap. Ports' own buffers, clock gates and
# the tree are left alone. Each swapped cell is counted in the class of the path that took it.
proc slvt_twin {master_name} {
  if {![regsub {_ASAP7_75t_[RL]$} $master_name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc swappable {inst} {
  set name [get_full_name $inst]
  if {[string match port_input* $name] || [string match input* $name] || [string match output* $name]} {
    return 0
  }
  set master [get_property $inst ref_name]
  if {[string match ICG* $master] || [string match TAPCELL* $master] || [string match fakeram* $master]} {
    return 0
  }
  expr {[slvt_twin $master] ne ""}
}

proc slvt_swap {target_ps max_rounds report_file {estimate placement}} {
  global slvt_class
  set total 0
  set channel [open $report_file a]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count $::swap_paths_per_end \
      -unique_paths_to_endpoint -slack_max [expr {$target_ps}]]
    if {![llength $paths]} break
    array unset chosen
    foreach path $paths {
      set class [class_of [stage_of [get_property $path startpoint]] \
        [stage_of [get_property $path endpoint]] [get_property $path endpoint]]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [get_property $pin instance]
        set name [get_full_name $inst]
        if {[info exists chosen($name)] || ![swappable $inst]} continue
        set chosen($name) $class
      }
    }
    if {![array size chosen]} break
    set record [open $::results/reports/slvt_cells.txt a]
    foreach name [array names chosen] {
      set inst [get_cells $name]
      puts $record [list [[sta::sta_to_db_inst $inst] getName] $chosen($name)]
      set twin [slvt_twin [get_property $inst ref_name]]
      replace_cell $inst [get_lib_cells */$twin]
      if {![info exists slvt_class($chosen($name))]} {
        set slvt_class($chosen($name)) 0
      }
      incr slvt_class($chosen($name))
    }
    close $record
    incr total [array size chosen]
    if {$estimate eq "placement"} {
      estimate_parasitics -placement
    } elseif {$estimate eq "global_routing"} {
      estimate_parasitics -global_routing
    }
    puts $channel [format "round %d: %d ends below %.0f ps, %d cells swapped, worst slack now %.1f ps" \
      $round [llength $paths] $target_ps [array size chosen] [sta::worst_slack -max]]
  }
  puts $channel "SLVT cells swapped by class (all stages so far):"
  foreach class [lsort [array names slvt_class]] {
    puts $channel [format "  %-24s %6d" $class $slvt_class($class)]
  }
  close $channel
  return $total
}

# SLVT cells of the design: all, those that a swap made, and those of the tree
proc slvt_count {} {
  array set swapped {}
  if {[file exists $::results/reports/slvt_cells.txt]} {
    set channel [open $::results/reports/slvt_cells.txt]
    foreach line [split [read $channel] \n] {
      if {[llength $line] == 2} {
        set swapped([lindex $line 0]) 1
      }
    }
    close $channel
  }
  set cells 0
  set logic 0
  set tree 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {![string match *_ASAP7_75t_SL $master]} continue
    if {[info exists swapped([$inst getName])]} {
      incr logic
    } else {
      incr tree
    }
  }
  list $cells $logic $tree
}
